source [file join [file dirname [info script]] iq_slice_func.sdc]
