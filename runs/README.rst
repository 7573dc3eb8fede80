Runs
====

Each row is a run that decided something. Slack is at SS with the corner's
Liberty, 5% OCV and the locked uncertainty; hold before a clock tree is
with ideal clocks. Figures that rest on the SRAMs' typical-only views are
estimates. A record of each run stands beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area
   * - 001
     - slice, ``DESC_DEPTH`` 8, 16, 32
     - ``758b44a``
     - synthesis
     -
     -
     -
     -
     -
     - 3,656 / 4,807 / 7,524 um2
   * - 002
     - slice, ``DESC_DEPTH`` 16
     - ``f6e0f60``
     - placement
     - +16.1 (-319.6 without repair)
     - 0
     - -58.4
     - not routed
     - not run
     - 4,807 um2 at synthesis
   * - 003
     - top, slices as abstracts
     - ``b8bd98f``
     - placement
     - -395.0
     - -1,234.4
     - +19.5
     - not routed
     - not run
     - 6,284 um2 at synthesis
   * - 004
     - top, bench on RTL
     - ``48ca82f``
     - bench
     -
     -
     -
     -
     -
     -
   * - 005
     - top, slices as abstracts
     - ``3dc9dbb``
     - placement
     - +125.2
     - 0
     - +21.6
     - not routed
     - not run
     - 
   * - 006
     - top, bench and mutants on RTL
     - ``3dc9dbb``
     - bench, mutants
     -
     -
     -
     -
     -
     -
   * - 007
     - slice, ``DESC_DEPTH`` 8
     - ``f029fe5``
     - placement
     - +190.2
     - 0
     - -57.4
     - not routed
     - not run
     - 5,243 um2 placed
   * - 008
     - slice, mutants through the top bench
     - ``f029fe5``
     - mutants
     -
     -
     -
     -
     -
     -
   * - 009
     - slice, routed, first full sign-off run
     - ``c633004``
     - GDS, ``signoff run``
     - +169.3
     - 0
     - +0.7 (FF)
     - 0
     - 0
     - 5,475 um2
   * - 010
     - top, clock trees on interim slice models
     - ``bad60cc``
     - repair after the trees
     - -13.0
     - -51.5
     - +7.7 (FF)
     - not routed
     - not run
     -
   * - 011
     - slice, rebuilt, sign-off run with the ECO applied apart
     - ``47e5c8c``
     - GDS, ``signoff run``
     - +169.3
     - 0
     - +0.7 (FF)
     - 0
     - 0
     - 5,475 um2
   * - 012
     - top, first detailed route
     - ``bad60cc``
     - global route; detailed route stopped (DRT-0255)
     - -35.8
     - -43.6
     - +8.0 (FF)
     - 0
     - not run
     - 6,221 um2
   * - 013
     - top on interim slice views, SRAM row on the M4 track grid
     - ``4ff2adb``
     - detailed route, first iteration (stopped by hand)
     - -75.2 (estimate)
     - -149.6 (estimate)
     - +4.1 (FF, estimate)
     - 0
     - 21,015 after the first iteration, no DRT-0255
     - not counted
   * - 014
     - top, routed, Vt-swap ECO
     - ``db30147``
     - GDS, ``signoff run``
     - -49.6
     - -49.6
     - +3.2 (FF)
     - 0
     - 0 (router)
     - 6,263.9 um2
   * - 015
     - top, own SRAM clock buffers before global routing, Vt-swap ECO
     - ``7c99d43``
     - GDS, ``signoff run``
     - +10.9
     - 0
     - +6.9 (FF)
     - 0
     - 0 (router)
     - 6,239.8 um2
   * - 016
     - ``make signoff`` from a clean checkout (run 014's flow)
     - ``d288369``
     - slice SIGNOFF PASS; top GDS, ``signoff run``
     - +5.5
     - 0
     - -2.8 (FF)
     - 0
     - 0 (router)
     - 6,274.3 um2
   * - 017
     - slice, chains ordered by leaf, hold margin 15 ps
     - ``4d52b64``
     - GDS, ``signoff run`` (fails port skew, 61.5 ps)
     - +96.7
     - 0
     - +5.9 (FF)
     - 0
     - 0 (router)
     - 5,354 um2
   * - 018
     - top trial, chains ordered by leaf, on run 011's slice views
     - ``4d52b64``
     - global route (did not converge at 0.25)
     -
     -
     -
     - not converged
     -
     - 5,920.1 um2 (repair)
   * - 019
     - top on run 017's slice views, chains ordered by leaf in windows, Vt-swap ECO
     - ``032c336``
     - GDS, ``signoff run`` (fails hold, slew, one clock pin, drop)
     - +14.7
     - 0
     - -24.8 (TT), -23.5 (FF)
     - 0
     - 0 (router)
     - 6,393.5 um2
   * - 020
     - slice rebuilt, clock buffers above late port registers swapped to SLVT
     - ``7ad7375``
     - GDS, ``signoff run`` (SIGNOFF PASS)
     - +97.3
     - 0
     - +7.0 (FF)
     - 0
     - 0 (router)
     - 5,349.4 um2
   * - 022
     - ECO round with rerouting on copies of run 020's slice (163 added cells; B0's credit patch)
     - ``4af7f77``, ``bbbee02``
     - detailed route stopped (833 and 667 violations; DRT-1231 on an untouched net)
     -
     -
     -
     - 0
     - not routed
     -
   * - 021
     - top on run 020's views, test inputs' nets repaired, 15 ps port hold margin
     - ``011951a``
     - detailed route (second iteration; not finished)
     - -6.5 (global route)
     - -16.0 (global route)
     - +10.0 (FF, global route)
     - 0
     - not finished
     - 6,365.9 um2 (global route)
   * - 023
     - top on run 020's views, M8 pair on the top edge, hold repaired at TT
     - ``2bfeeef``, ``b091998``
     - routed ECO (flow's extraction); sign-off 25 passed, slew, one clock pin and VSS drop open
     - +13.2
     - 0
     - +12.9 (TT), +3.7 (FF)
     - 0
     - 0 (router, ten iterations)
     - 6,384.1 um2 (global route)
   * - 024
     - slice timing models against the slice timed with and without derates (run 020's layout)
     - ``e4a8629``
     - FF model
     -
     -
     - model 11.2 ps easier on ``p0_rx_data[0]``
     -
     -
     -
   * - 025
     - top on the slice's derated views, far clock sink moved, delay buffers padded, slow loads buffered
     - ``afb77e9``
     - routed ECO (flow's extraction); sign-off: slew open (34 pins), rest passes
     - +17.6
     - 0
     - +7.3 (SS), +12.8 (TT), +5.1 (FF)
     - 0
     - 0 (router, eight iterations)
     - 6,443.9 um2
   * - 026
     - B0 slice, Rx credit patch routed with every other net held
     - ``1504818``, ``7e03661``
     - routed, B0 checks against A0; sign-off: routing and the slice bench's link_resets fail
     -
     -
     -
     -
     - 0 (router); 6 corner spacing (sign-off)
     - 14 spare gates
   * - 027
     - top, routed slew ECO on run 025 (21 buffers, held route in rounds)
     - ``302a5eb``
     - held route stopped in round 4 (rule-check places 22, 7, 5; round 4's router rose again to 30)
     -
     -
     -
     - 0
     -
     - 21 BUFx4f added
   * - 028
     - B0 slice, held route in rounds with the router's rule check
     - ``b4b5993``
     - routed, B0 checks, SIGNOFF PASS
     - +97.3
     - 0
     - +21.8 (SS), +18.2 (TT), +7.0 (FF)
     - 0
     - 0
     - 14 spare gates
   * - 029
     - B0 top, arbiter patch (29 spare gates) on run 025's layout, held route
     - ``3b9356b``
     - held route stopped in round 2 (round 1: router clean, 31 rule-check places)
     -
     -
     -
     - 0
     -
     - 29 spare gates
   * - 030
     - held route with keep-outs, each round from the round before's wires; B0 slice again
     - ``1a3bd0f``
     - B0 slice routed in 3 rounds, B0 checks, SIGNOFF PASS
     - +97.3
     - 0
     - +21.8 (SS), +18.2 (TT), +7.0 (FF)
     - 0
     - 0
     - 14 spare gates
   * - 031
     - top, run 025 with the routed slew ECO (21 buffers, 3 held-route rounds)
     - ``5d32c75``
     - routed, SIGNOFF PASS
     - +17.9
     - 0
     - +7.2 (SS), +12.8 (TT), +5.1 (FF)
     - 0
     - 0
     - 6,446.4 um2 (flow's report)
   * - 032
     - B0 top, arbiter patch (29 spare gates) on run 031's layout
     - ``5d32c75``
     - routed in 7 held-route rounds, B0 checks pass, SIGNOFF FAIL (slack)
     - -413.2
     - -18,650 (81 arbiter endpoints)
     - +6.1 (SS), +12.7 (TT), +5.1 (FF)
     - 0
     - 0
     - 29 spare gates
   * - 033
     - top with the head's class from a register; B0's arbiter patch of 23 gates on a copy after the clock tree
     - ``975f25a``
     - top routed with the slew ECO (flow's report); B0's patch proved on a copy after the clock tree
     - +8.6 (flow's report); grant loop +329.3 routed, +374.6 and +182.4 with B0's patch on placement parasitics
     - 0
     - +10.7 (SS), +1.2 (FF), flow's report
     - 0
     - 0 (router)
     - 6,423.7 um2 (flow's report)
   * - 034
     - slice from a clean checkout, compared with run 020
     - ``173d10a``
     - routed with views; 24 of 24 outputs equal run 020's (GDS and SPEF without dates)
     - +97.3 (run 020's)
     - 0
     -
     - 0
     - 0
     -
   * - 035
     - sign-off of run 033's top; B0 top with the 23-gate patch on it
     - ``4733579``
     - A0: SIGNOFF FAIL (clocks, electrical, levels); B0: routed in 5 held-route rounds, B0 checks pass, setup read only
     - A0 +5.7; B0 -96.5
     - B0: 9 endpoints, -441.8
     - A0 +1.2 (FF)
     - 0
     - A0: DRC passes
     - 23 spare gates
   * - 036
     - RTL: resets from the pin, timeout lapse, cut requests flushed; slice rebuilt on it
     - ``84bdfdc``
     - GDS, SIGNOFF OPEN, 27 passed (clock pin slew)
     - +84.2 (flow's report)
     - 0
     - +5.3 (SS), +8.3 (FF), flow's report
     - 0
     - 0 (router)
     - 5,336.7 um2 (flow's report)
   * - 037
     - B0's slice on run 036
     - ``84bdfdc``
     - held route in 3 rounds, B0 checks pass, SIGNOFF OPEN, 28 passed (A0's clock pin slew)
     -
     -
     -
     - 0
     - 0 (held route)
     - 14 spare gates
   * - 038
     - top of the current RTL on run 036's slice views
     - ``d0e0f2c``
     - global route (detailed route not started)
     - -74.0
     - -4,528.3
     - -20.2 (SS), -24.1 (FF), before the routed repair
     - 0
     - not run
     - 6,382.5 um2
   * - 039
     - slice: clock leaf buffer swapped at TT; B0's slice on it
     - ``5108cb6`` (ECO), ``000bf82`` (sign-off)
     - ``signoff run``: SIGNOFF PASS at A0 and B0
     - +84.2 (sign-off)
     - 0
     - +5.2 (FF), sign-off
     - 0
     - 0 (sign-off)
     - 5,352.9 um2 (sign-off)
   * - 039
     - top: LVT hold cells alone, on run 039's slice views
     - ``35ed66f``
     - global route; detailed route stopped in its second iteration
     - -20.0 (after global route's repair)
     - -38.2
     - +10.0 or more at every corner, flow's report
     - 0
     - not run
     -
   * - 039
     - top: clock tree mends for clock pin slew
     - ``ed3ca66``
     - global route; detailed route running
     - -25.5 (after global route's repair)
     - -102.3
     - +10.2 (SS), +13.9 (TT), +10.0 (FF), flow's report
     - 0
     - not run
     - 6,442.1 um2
   * - 040
     - second slice build from a clean checkout, compared; top's detailed route
     - ``e30356a``, ``ed3ca66``
     - slice: 23 of 24 outputs equal (global route's database differs, its DEF and guides equal); top: routed in 22 iterations, routed ECO, slew ECO's held route failed in round 2, final database without it
     - top: -14.2 (final report, SS and FF), -20.1 with SS alone; +12.1 in the routed ECO's own session
     - -24.5
     - +5.9 (SS), +6.2 (TT), +2.0 (FF), flow's report
     - 0
     - 0 (router)
     -
   * - 041
     - B0 slice again on run 039's A0 slice (held route's new keep-out rule)
     - ``a96fb01``
     - routed, signed off
     - +84.2 (``signoff``)
     - 0
     - +5.2 (``signoff``)
     -
     - 0 (``signoff``)
     -
   * - 041
     - top: routed ECO one corner a session, slower cells at FF, slew ECO on four nets
     - ``44ea847``
     - final database, views, sign-off (SIGNOFF FAIL, 28 passed: port skew 60.2 ps at SS against 58.8 ps)
     - +16.2 (final report, SS and FF); +10.4 (flat timing, SS)
     - 0
     - +5.7 (FF, final report); -1.7 (FF, flat timing, from ``u_slice1``'s outputs)
     - 0
     - 0 (``signoff``)
     - 6,444.2 um2
   * - 042
     - top: routed ECO with a port-skew step, on run 040's detailed route
     - ``3c3af04``
     - final database, views, sign-off (SIGNOFF PASS, 29 passed), flat timing PASS
     - +10.2 (``signoff``); +10.5 (flat timing, SS)
     - 0
     - +5.7 (FF, ``signoff``); +1.0 (FF, flat timing)
     - 0
     - 0 (``signoff``)
     - 6,471.5 um2 (``signoff``)
   * - 042
     - B0 slice again on run 039's A0 slice, from a new checkout
     - ``ce7801d``
     - routed, signed off
     - +84.2 (``signoff``)
     - 0
     - +5.2 (``signoff``)
     -
     - 0 (``signoff``)
     -
   * - 042
     - B0 top on run 042's A0 top (arbiter patch, held route in seven rounds)
     - ``4ece3c4``
     - routed, B0's checks PASS, sign-off (SIGNOFF FAIL, 29 passed: setup at SS)
     - -53.2 (``signoff``); -34.4 (grant loop, ``make b0-grant-loop``)
     - -104.2
     - +5.7 (FF, ``signoff``)
     -
     - 0 (``signoff``)
     - 6,471.5 um2 (``signoff``)
