First placement of the slice (runs s03, s03r)
=============================================

The slice was placed at 24 entries with scan flops swapped in, eight chains
stitched, clock gates in and the functional constraints (``make slice-place``).
Worst slack at global placement was -271.7 ps against the goal of -62 ps, and
a timing repair after placement, run only to see how far repair goes, reached
-208.2 ps.

Two groups of paths miss:

- Input paths. The ``dsp_`` lanes reach the entries' source state through the
  six-lane write and the write-cycle compares, about 600 to 650 ps after the
  pins, against the 400 ps that the slice's side of the hop allows. The worst
  ended at ``g_entry[8].u_entry.g_source[0].u_source.vector[11]``, arriving at
  1443 ps against 1172 ps required. The verdict inputs feed a smaller cone of
  the same kind.
- The single-cycle loop, from ``g_entry[2].u_entry.request`` to
  ``g_entry[21].u_entry.g_source[1].u_source.vector[5]``: 1365.5 ps against
  1171.6 ps. About 600 ps go to the request flop and the age select (AND5
  trees, the grant at about 670 ps), 440 ps to the winner's tag, latency and
  vector multiplexers, and the rest to the 48 tag compares and the vector
  merge.

::

    Startpoint: g_entry[2].u_entry.request$_SDFF_PP0_
    Endpoint: g_entry[21].u_entry.g_source[1].u_source.vector[5]$_DFF_P_
         1   76.0   76.0 ^ g_entry[2].u_entry.request$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_R)
        11   57.9  133.8 ^ rebuffer2542/Y (BUFx2_ASAP7_75t_L)
         7   78.8  425.4 ^ _37581_/Y (AND5x1_ASAP7_75t_SL)

The fixes that followed:

- The dispatch lanes are registered at the slice's input and written one
  cycle later. This adds a cycle from dispatch to issue, which no target
  limits, and keeps every completion reaching every consumer (the interface
  specification, section Slice timing).
- The verdict and fill inputs keep acting in the cycle they arrive, since a
  later verdict would lengthen a slot's life past its nine slots. The top
  drives them straight from spine registers, so their hop is held to 600 ps
  and the slice gets 650 ps.
- The local wakeup no longer multiplexes the winner's tag and compares it in
  the loop: a dependency matrix written at allocation turns the wake into an
  AND-OR of the grant.
- The ports move to the slice's east edge, so that the west column faces the
  spine unmirrored and the east column mirrored, as the specification's floorplan has it.
