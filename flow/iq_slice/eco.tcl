# VIEWS
# func and shift are the sign-off modes. func_free is the flow's own view,
# with scan_en free, which times the shift paths at the core clock beside the
# functional ones. Both modes are repaired in it, so one route serves.
proc view_constraints {view} {
    set constraints $::env(PROJECT_ROOT)/constraints
    if {$view eq "func_free"} {
        set ::env(SCAN_EN_FREE) 1
        return $constraints/iq_slice_func.sdc
    }
    catch {unset ::env(SCAN_EN_FREE)}
    return $constraints/iq_slice_$view.sdc
}
