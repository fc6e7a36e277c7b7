Run E1: ECO 1 on release 1.2's routed top
=========================================

Release 1.2's databases had to be built again for ECO 1: ``make
final-slice views-slice`` (8 threads) and ``make gds-top`` (7 threads, R8's
count) in a fresh clone of f305da3, whose flow is 08abd61's. Both final
databases came out byte for byte R8's (SHA-256 of ``6_final.odb``: slice
``555213f9...``, top ``8fc0e89a...``, the figures that R8's sign-off
recorded). The ECO then ran on that top with ``make eco1`` at 7 threads, as
the scripts stood at each commit named below, and sign-off ran on its result.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - what ran
     - result
   * - 1 (849e0fa)
     - ECO with incremental global and detailed routing of the touched nets
     - stopped five minutes into the route on ``[ERROR DRT-1231] Pin
       u_passthru/north_stage\[226\]$_DFF_P_/SE does not have access point``,
       a pin of an untouched net
   * - 2
     - that net's wires destroyed, global and detailed route again in the
       same session
     - 5,893 markers halfway through the first pass; stopped
   * - 3 (79fe5c0)
     - that net listed and routed again from the start
     - stopped 15 minutes in on ``DRT-1231`` at
       ``u_rec_bcast/stage1_word\[34\]$_DFF_P_/SE``
   * - 4
     - ``drt::check_drc`` on the unchanged start database
     - 336 markers (223 end-of-line keep-out, 53 metal spacing, 26
       end-of-line spacing, 25 corner spacing, 9 minimum width), all in the
       spine, with and without filler
   * - 5 (5611e05)
     - every other net held as special shapes in the database, the touched
       nets routed alone
     - 2 shorts where held M2 wires cross new cells; released, 0 markers,
       but the router crashed after its last pass (``double free or
       corruption``), also without ``-output_drc``, so nothing was written
   * - 6 (41cb10a)
     - the held database written as DEF and routed in a session of its own,
       the new wires spliced back from the routed DEF
     - 30 nets, 0 markers in 94 s; sign-off FAIL on electrical
       (``eco1_count_keep/B`` 335 ps, at most 320) and on routing, LVS and
       DRC (shorts into 19 nets): the held vias had gone in at random points
   * - 7 (cfa3263)
     - sized drivers on the long wires, the BIST term beside ``rsp_data``,
       vias at the centre of their boxes
     - electrical, slack and frozen PASS; routing FAIL with 462 shorts: the
       path iterator reuses its shape object, so each held net had been
       held as its last via only
   * - 8 (9ce5a69, one round)
     - held shapes copied at once, nets released only for M1 and V1 over new
       cells
     - 5 markers on two held M2 wires over ``eco1_opcode_high`` and
       ``eco1_address_1``; setup +26.7 ps, hold +12.4 ps
   * - 9 (9ce5a69)
     - the route in rounds: a held net named by a marker is routed with the
       touched nets in the next round
     - see below

The plain incremental route is what the top's own delay-cell stage uses; it
had not been seen to finish with work to do (run T04). On an older top
(run E0) it finished but changed 403 nets, 1.3% of them, because the router
walks every region and repairs the 336 markers that its own checker reads
in the start database.

Cause and fix
-------------

The router cannot be kept to the touched nets while the other wires are
regular nets: in its first pass it rips up and reroutes nets around markers
that were there before, and some of their pins then have no access point.
Held as special wiring, the other nets are fixed obstacles, and only the
touched nets move. The route runs from DEF, since from the database it
crashed on its way out, and the splice writes each routed net path by path
into the placed ECO database, so every other wire there is the start's own.

Results of attempt 9
--------------------

Round 1 of the route left two shorts on M2, both at new cells placed beside
their driving registers: ``eco1_net_address_1`` against the register's clock
leaf net ``clknet_leaf_30_clk_regs`` at (168.26, 213.88) um, and
``u_cmd_decode/_007_`` against ``u_cmd_decode/_358_`` at (168.33, 102.51) um.
Round 2 routed those two nets with the 30 touched ones to 0 markers; the
splice wrote 32 nets (2,530 paths). The ECO stages took 20 s (cells), 7 min
(route, two rounds at 7 threads), 2 s (splice) and 1 min (final).

.. list-table::
   :header-rows: 1

   * - item
     - E1
     - R8 (release 1.2)
   * - cells added, removed, resized, moved (sign-off's ``frozen``)
     - 11, 0, 0, 0
     -
   * - nets routed again
     - 32 of 27,336 (0.12%): 30 touched, 2 named by a round-1 marker
     -
   * - top setup at SS and hold at FF, flow's final report
     - +26.6 ps, +12.6 ps
     - +26.8 ps, +12.5 ps
   * - paths through the new cells
     - setup +175.9 ps at SS, hold +20.8 ps at FF
     -
   * - flat setup at SS, hold at FF and at SS (every mode)
     - +8.9, +4.5, +12.2 ps
     - +8.9, +4.5, +12.5 ps
   * - flat clock slew at TT
     - 18 pins over 60 ps, at most 83.1 ps
     - the same
   * - register spread across levels, slice pin arrival (``make targets``)
     - 167.6 ps, 202.9 ps
     - 167.5 ps, 202.8 ps

Sign-off (``signoff run signoff/ibc_top_eco1.toml --record`` on E1's
databases, in the clone, without ``../shared``, so ``lock`` read N/A; lines
in ``E1/eco1_signoff.txt``): SIGNOFF FAIL, 27 checks passed (``frozen``,
``equiv``, ``rtl``, ``lvs``, ``slack``, ``electrical``, ``levels`` and the
power goal among them), ``routing`` and ``drc`` failed. Top setup +25.7 ps
at SS and hold +12.2 ps at FF (R8 +26.8 and +12.5), power 218.49 mW with
the slices (R8 218.48; goal at most 218.70), cells added 11, removed,
resized and moved 0, nets rerouted 32. ``routing`` failed on 9
corner-spacing markers (3 on M2, 5 on M3, 1 on M4), each between a wire that
the ECO routed and a held wire beside it, for example
``eco1_net_read_id_n`` and ``u_pred_return/_0584_`` at (168.22, 21.30) um on
M4. The router in the DEF session read 0 markers: it does not hold its
corner-spacing rule against special wiring. Its own checker on the final
database (``drt::check_drc`` over the spine's column) names the same nine
pairs among the markers that it reads in the start database too. ``drc``
failed on the same places (M2.S.6 twice and M3.S.6 five times, corner to
corner 20 nm) in the windows that it drew.

The project's own checks on E1's database: four-state simulation of the
patched RTL, scan shift through every chain, BIST on the ECO netlist, the
slices' budgets and the hand-off views pass; ``make targets`` fails on the
four items that failed in R8, with the spread across levels 0.1 ps wider
(167.6 ps) and the latest slice pin 0.1 ps later; flat timing meets setup
and hold and fails on the clock slew as R8 did.

``splice.py`` was seen to fail on a bad input: a route list with a net that
the routed DEF lacks gives ``splice: FAIL no_such_net is not in
5_1_eco1_routed.def``.

Next
----

Check the spliced database with the router's checker around the routed
nets, and route again in the next round every held net that a marker pairs
with a routed net, so that the DEF session routes it as a regular net and
keeps its corner spacing. Then run sign-off again; ECO 1 is not signed off.
