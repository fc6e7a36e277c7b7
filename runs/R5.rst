Run R5: release 1.2 attempt at ebb5c58, stopped after the slice
===============================================================

``make signoff`` in a fresh clone of ebb5c58 with an empty build folder and
the locked files beside it, 8 threads, started at 07:36. The slice's build
took 4,099 s. The run was stopped at 09:19, during the top's build, once the
slice's sign-off had failed, so that the fix could go through a release run
of its own (R6). The top was not built or signed off in R5.

Slice sign-off: SIGNOFF FAIL (``runs/R5/slice_signoff.txt``)
------------------------------------------------------------

- ``electrical``, ``slew/func/SS`` (and mbist, shift): 10 pins over 320 ps,
  ``u_template/place2088/A`` 348.5 ps and ``u_template/_6653_/B`` 334.4 ps at
  most. Cause: the power recovery added in ebb5c58 (run P2) had sized
  ``place2089`` from BUFx5 to BUFx2 with 17 loads, and ``place1399`` from
  BUFx3 to BUFx2 with 23 loads (``4_3_shift.odb`` against ``6_final.odb``).
  Recovery keeps no slew limit, and the stage repaired only setup after it.
- ``electrical``, ``pending/port_buffers`` and ``goals``,
  ``pending/power_mw``: the pending rows for R3's unbuffered ``scan_in[4]``
  and for the power goal now failed because nothing failed under them. The
  scan input buffers of a449b87 are in place, and the power goal is met.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R5
     - R3
     - R2 (release 1.1)
   * - power (mW)
     - 51.32
     - 51.69
     - 51.39
   * - clock / sequential / combinational (mW)
     - 3.618 / 6.628 / 13.085
     - 3.866 / 6.620 / 13.210
     - 
   * - setup / hold slack at sign-off (ps)
     - +12.2 / +5.6
     - +7.6 / +3.8
     - +4.2 / +7.2
   * - cell area (um2)
     - 6,665.2
     - 6,714.6
     - 6,957.6
   * - hold buffers (``hold<N>`` instances)
     - 1,405
     - 1,418
     - 4,018
   * - dummy loads (``clkload*``)
     - 0
     - 268
     - 

Every other check passed, DRC on the command's own draw included.

Fix
---

c662cf9 runs ``repair_design`` between the recovery and the second setup
repair in the slice's global-route stage. Dev run S14 took R5's slice
through shift hold repair (``4_3_shift.odb``) and ran the changed stage at 6
threads. ``repair_design`` there found 15 slew violations and put 32
buffers on 22 nets. With placement parasitics at SS, input pins over 256 ps
(the limit less the 20% slew margin) were 44 after the stage (R5: 163, R3:
41), the worst 293.1 ps on a scan input, as in R5's final database, where
sign-off passed it. Setup after the stage read +4.2 ps at SS on global-route
parasitics (R5: -5.3 ps), hold +9.2 ps at FF. The power proxy read 35.680 mW
against R5's 35.676 at the same stage.
