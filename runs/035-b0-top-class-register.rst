Run 035: sign-off of run 033's top, and B0's top on it
======================================================

A0's top (run 033)
------------------

``signoff run signoff/rpm_top.toml --record -j 6`` on run 033's layout
(flow at ``975f25a`` and ``94bd236``), 21:03 to 22:27::

    SIGNOFF FAIL rpm_top (not signed off): 26 passed; failed: clocks, electrical, levels

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - passes, 36 of 36: setup +5.7 ps at SS, hold +1.2 ps (run 031: +17.9
       and +5.1 ps)
   * - drc, lvs, equiv, routing, ir, power, sdc, gatesim, mutants and the rest
     - pass
   * - electrical
     - 1 pin over: ``slew_eco_1414751/A`` 323.5 ps against 320 ps at SS, in
       both modes. The slew ECO buffered net ``net7681``, one load 115 um
       from its driver (a BUFx2, 313.3 ps), at the load, and moved the
       buffer 6.7 um to clear its pins; the long wire stayed on the
       driver's side. ``14a38e8`` puts the buffer of such a net halfway; not
       run yet.
   * - clocks
     - clock pin slew at TT 63.3 ps against 60 ps on 7 of 6,574 pins, worst
       ``u_dn_switch.center_data[117]``'s clock pin (run 031: 39.0 ps). That
       pin hangs on the gated branch of ``u_dn_switch.center_clk``, leaf net
       ``clknet_4_15__leaf_u_dn_switch.center_clk``: a BUFx16f with 13
       loads over 26 by 3 um. Why its slew rose is not yet found.
   * - levels
     - the slice's sign-off record (run 020's) is older than
       ``rtl/top/rpm_dn_staging.sv``, which the slice's run lists among its
       files. ``signoff run signoff/rpm_slice.toml -j 14`` then ran at
       ``aefca90`` on run 020's layout (which run 034 rebuilt byte for byte)
       and gave SIGNOFF PASS, 29 passed, in 25 minutes, so the next top
       sign-off reads a current slice record.

B0's top (run 035)
------------------

``make b0-top`` on run 033's layout: the patch (23 spare gates, 31 pins of
existing cells moved, 45 nets), its proof (100 points equal to B0's
netlist; A0's own netlist fails it), and the held route at eight threads,
in five rounds:

.. list-table::
   :header-rows: 1

   * - round
     - router violations by iteration
     - check (places touching a routed net)
   * - 1
     - 290, 46, ... 2 after 44 iterations: two shorts on M2 at the dense
       spare cluster, with held ``clknet_leaf_7_core_clk_regs`` and held
       ``_03261_``, both given back
     - not reached
   * - 2
     - 302, 54, 35, 14, 14, 2, 2, 0
     - 7
   * - 3
     - 8, 8, 8, 5, 5, 0
     - 3
   * - 4
     - 3, 3, 3, 2, 2, 0
     - 1
   * - 5
     - 2, 2, 2, 0
     - 0

B0's checks: XOR, no layer below M1 differs; spares, 23 gates of at most
30; clocks, 1,964 clock cells in place and 8,562 clock pins unchanged. The
clock leaf net given back in round 1 kept its cells and pins, and its wire
moved.

``signoff run signoff/rpm_top_b0.toml --only corners,parasitics,slack -j 8``
(a timing read, not a sign-off)::

    FAIL  slack  35 of 36 items passed
      fail setup/func/SS: -0.096502 ns (at least 0), u_dn_staging.head_class[11]$_SDFF_PN0_/QN
      to u_dn_staging.head_class[14]$_SDFF_PN0_/D; 9 of 15404 endpoints miss, by 0.4418 ns in all

From -413.2 ps (run 032) to -96.5 ps. ``flow/b0/grant_loop.tcl`` on B0's
extracted parasitics puts the loop into the grant at +102.2 ps (A0's,
+329.3 ps). The worst path now ends at the class register itself:

.. list-table::
   :header-rows: 1

   * - part
     - delay at SS
   * - class register clock to QN (4 loads, 14.8 fF)
     - 129.6 ps
   * - the patch: NOR2 (AOI21), NOR2, NAND2, OR2 (fanout 8), AO22
     - 286.8 ps
   * - A0's pick to the grant, a placement buffer with 20 loads
     - 326.4 ps
   * - the grant into the class register's input multiplexer
     - 227.4 ps
   * - two hold buffers (HB4xp67) on the class register's input
     - 198.6 ps

The class register's next value takes the grant (the next slot after a
grant), so it is itself in the loop that the patch lengthens, and A0's
hold repair put two buffers on its input: the slot class registers behind
it are clocked through their allocation clock gates on the macro tree,
earlier than the register leaf that clocks the class register, as with
``grant_engine_tag`` (run 033). Without those 198.6 ps the path would have
about +100 ps.

What would answer it, not tried here (each needs the top rebuilt):

- Register the class of the head slot and of the next slot without the
  grant, and choose between them by the registered grant (the arbiter's
  ``charge_valid``), so that no grant enters a class register's input;
  the patch then reads a multiplexer after the registers, one level more
  in the loop, which has +102.2 ps.
- Bring the gated slot registers' clock and the register leaves together,
  so that the short paths into the class and tag registers need no hold
  buffers where the long paths pass.
