Run R9: release run of ce4b644 at 7 threads, stopped
====================================================

``make signoff`` in a fresh clone of ce4b644 (the reset-entry gating, the
timed ``bist_sel`` path and the other changes after release 1.2) with an
empty build folder and the locked files beside it, 7 threads, started at
06:15. It was stopped at 07:37, in the top's global route, after the slice's
sign-off had failed.

The slice's inputs are release 1.2's, but its layout came out different from
R8's. Every stage database up to ``3_2_stitch.odb`` has R8's SHA-256, and
``3_3_place.odb`` (detailed placement and repair after stitching) and every
later one differ. A build of the same commit at 8 threads, made beside it,
gave R8's ``6_final.odb`` byte for byte (``555213f9...``). In R8, 7 threads
had reproduced R6's 8-thread slice; why 7 threads no longer does was not
read.

The 7-thread slice missed hold at FF by 1.2 ps on one scan path, in all
three modes (``R9/slice_signoff.txt``)::

    FAIL  slack        51 of 54 items passed, 145 s
            fail hold/func/FF: -0.001201 ns (at least 0), g_column[4].u_column/g_group[2].rounds[3]$_DFF_P_/QN to u_search_ctrl/align_offset[0]$_DFF_P_/SI; 1 of 12731 endpoints miss, by 0.001201 ns in all
    SIGNOFF FAIL ibc_slice (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, record

The slice is not to change in this release, so the release run was started
again at 8 threads (run R10), where the slice is R8's signed-off layout.
