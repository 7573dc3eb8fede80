Run 039: the slice's clock pin slew at TT, and hold cells at the top
=====================================================================

Slice: one leaf buffer swapped at the routed ECO
------------------------------------------------

Run 036's slice missed sign-off on one clock pin, 60.694 ps at TT against
60 ps at ``u_port0.u_rx_fifo.rd_eop``. The routed ECO (``5_3_eco``) read
only SS and FF, where the slew check of clock pins does not apply. It now
loads TT as well and swaps the leaf buffer above any clock pin over 58 ps
at TT to its SLVT flavour, which keeps the footprint and the routing
(``5108cb6``). ``make views-slice`` reran ``5_3_eco`` and everything after
it on run 036's routed database::

    round 1: u_port0.u_rx_fifo.rd_eop$_DFFE_PP_/CLK 60.69 ps at TT, driven by clkbuf_leaf_4_core_clk_regs (BUFx8_ASAP7_75t_L)
    round 1: u_port0.u_rx_fifo.rd_one$_DFFE_PP_/CLK 58.67 ps at TT, driven by clkbuf_leaf_4_core_clk_regs (BUFx8_ASAP7_75t_L)
    clock pin slew round 1: 2 pins over 58.0 ps at TT
      clkbuf_leaf_4_core_clk_regs BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL
    clock pin slew round 2: 0 pins over 58.0 ps at TT

The ECO's extraction reads the same 60.69 ps as sign-off. A first try with
a 3 ps margin (57 ps) stopped with an error, since after the swap
``rd_eop`` still read 57.3 ps and the SLVT buffer has no faster flavour,
and the margin is 2 ps. The worst clock pin then reads 57.9 ps at
``u_port1.u_rx_fifo.flags[25][1]`` (the TT model's log), as sign-off does. The leaf also drives the Rx FIFO macro's read
clock (25 fF), which is why its far register saw the slow edge.

The first sign-off run failed LVS, because ``make views-slice`` does not
stream the GDS again and sign-off read run 036's GDS with the old buffer
(``gds/cells``: 38 cells differ). ``make route-slice`` wrote it, and the
run was repeated.

``signoff run signoff/rpm_slice.toml --record`` at ``000bf82``, and the
same for B0's configuration::

    SIGNOFF PASS rpm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rpm_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - slice, sign-off
     - run 036
     - run 039
   * - verdict
     - SIGNOFF OPEN, 27 passed
     - SIGNOFF PASS, 28 passed
   * - clock pin slew at TT
     - 60.694 ps
     - 57.873 ps
   * - setup at SS
     - +84.2 ps
     - +84.2 ps
   * - hold at FF, TT, SS
     - +5.1 ps at FF
     - +5.2, +7.3, +5.3 ps
   * - mutants, in control
     - 93.3%, 100%
     - 93.3%, 100%
   * - coverage, lines and branches
     - 100%, 99.7%
     - 100%, 99.7%
   * - port skew
     - 36.4 ps
     - 36.4 ps
   * - drop, power
     - 1.35%, 46.7 mW
     - 1.35% (8.5 mV), 46.7 mW

Both sign-off runs were repeated at ``000bf82``, with the bench's time
limits of ``df5009e`` in place, and gave the same verdicts and figures.
The scan shift simulation of the routed slice passes (``make
scan-shift-slice``: 8 chains of 594 to 946 flops, 128 pattern bits), and
``make handoff-slice handoff-b0-slice`` wrote both steppings' hand-off
files.

B0's slice was built again on it (``make b0-slice``): 14 spare gates,
proof PASS, held route in three rounds (0, 1 and 0 violations), XOR below
M1, spare use and clock tree PASS, each with its bad input failing. Its
sign-off gives SIGNOFF PASS, 29 passed.

Top: hold cells
---------------

Run 038's repair put two or three ``HB4xp67_R`` on each engine input
(394 ps at SS), where about 60 ps of hold was needed at FF: a miss of
about 36 ps before repair, plus the repair's 10 ps margin and the input
ports' 15 ps. The engine's
input registers are on the register tree, which the tree builder splits
from the macro tree at the clock port, and the register at the mean
arrival that the input budget counts from is a gated one on the macro
tree. No clock path is common, so the 5% derates act on the whole 600 ps
of insertion and every engine input misses hold by about 36 ps at each
corner before repair. Nominally the input registers are 15 to 23 ps after
the mean at every corner, within the port skew target.

In the kit's Liberty at 20 ps and 2 fF, the RVT hold cells are 1.94 to
1.97 times slower at SS than at FF and the LVT ones 1.78 to 1.87 times.
Three settings were judged on this placement:

.. list-table::
   :header-rows: 1

   * - hold cells
     - setup at SS after ``4_2``
     - after ``5_1_grt``
     - hold buffers at ``5_1``
   * - any flavour (run 038)
     - -78.1 ps (TNS -2,190)
     - -74.0 ps before repair
     - 4,131
   * - LVT HB cells, regular buffers free
     - -22.7 ps (TNS -36.7)
     - -85.6 ps (TNS -412.7)
     - 9,133
   * - LVT HB cells alone (``repair_hold``)
     - -49.4 ps (TNS -181.3)
     - -20.0 ps (TNS -38.2)
     - 4,356

With regular buffers free the resizer took ``BUFx2_R`` for hold and
doubled the count. The legalizer then pushed about 800 hold buffers 20 to
45 um away from their nets, left of the engine ports along the core's top
edge, and the worst input path ran two of them through 17 to 20 fF of
wire (161 ps on one cell at SS). ``repair_hold`` now marks the regular
buffers and inverters dont_use around each hold repair (``35ed66f``).

At global route, with hold at least +10.0 ps at every corner, no
overflow and the grant loop at 280.4 ps against its 250 ps reserve, the
top went on to detailed routing (stopped below).

Top: clock pins over the slew limit
-----------------------------------

The routed ECO's new clock pin step (``e7e4de2``), tried on this global
route while the detailed route ran, found six clock pins over 58 ps at TT.
On the slice the global-route estimate read 67.2 ps where extraction and
sign-off read 60.7 ps, so these would stay over 60 ps once routed::

    clock pin slew round 1: u_dn_staging.current_last[2]$_SDFF_PN0_/CLK 92.15 ps at TT, driven by clkbuf_leaf_11_core_clk_regs (BUFx8_ASAP7_75t_L)
    clock pin slew round 1: u_dn_staging.u_buffer_lo.u_macro/rclk 71.32 ps at TT, driven by clkbuf_sram_1 (BUFx12_ASAP7_75t_L)
    clock pin slew round 1: u_slice0/core_clk 74.15 ps at TT, driven by delaybuf_90_core_clk (BUFx16f_ASAP7_75t_L)
    clock pin slew round 1: 6 pins over 58.0 ps at TT
    clock pin slew round 2: 6 pins over 58.0 ps at TT

The faster flavours gained 2 to 3 ps. The causes lie in the tree stages:

- ``delaybuf_90_core_clk`` drives ``u_slice0/core_clk`` (17.7 fF in the
  slice's model) and one buffer, and the step that moves a tree buffer to
  the centre of its loads put it 45 um from the slice's pin.
- ``clkbuf_leaf_11_core_clk_regs`` drives 16 registers over 50 um, four of
  them 32 um away, and global routing gave the net 22.8 fF of wire where
  placement estimated 10.7 fF.
- ``clkbuf_sram_1``, a BUFx12, drives an SRAM's two 25 fF clock pins.

In ``ed3ca66`` a tree buffer that drives a macro's clock pin is placed at
that pin, registers farther than 25 um (was 60 um) from their leaf move to
a leaf at most half as far, and the SRAMs' clock buffers are BUFx16f. A
first trial allowed a register onto any leaf of its tree, and some landed
on leaves that drive clock gates, a gated branch's insertion earlier, which
took the spread to 282.9 ps. Leaves are now matched by kind.

.. list-table::
   :header-rows: 1

   * - top, trial from this placement at three threads
     - before (``35ed66f``)
     - after (``ed3ca66``)
   * - core_clk insertion spread at the tree (plan 150 ps)
     - 165.4 ps
     - 138.1 ps
   * - clock pins over 58 ps at TT, global-route estimate
     - 6 (worst 92.2 ps)
     - 0
   * - setup at SS after global route's repair
     - -20.0 ps (TNS -38.2)
     - -25.5 ps (TNS -102.3)
   * - hold after global route's repair
     - +10.0 ps
     - +10.0 ps
   * - grant loop at global route
     - 280.4 ps
     - 295.9 ps

The detailed route of ``35ed66f``, in its second iteration after an hour,
was stopped, and ``make route-top`` started again at ``ed3ca66`` at twelve
threads. Its stages to global route read exactly as the trial's::

    core_clk    6450 flops, insertion 583.5 to 721.7 ps, mean 631.5, spread 138.1
    repair     SS           -25.5     -102.3       10.2        0.0
    repair     TT           151.0        0.0       13.9        0.0
    repair     FF           243.1        0.0       10.0        0.0
    grt: 42985 cells (1925 clock tree, 4527 hold buffers, 5168 other buffers, 1325 spares), 10 macros, 6442.1 um2 of cells
    grant loop slack 295.9 ps at SS at grt, against the 250 ps reserve

Global routing needed extra iterations and ended with no overflow (15.4%
of resources, 515,516 um of wire).

Bench
-----

Waits of the top bench for a request to start or be taken whole, for held
answers, for a port to go idle and for an Rx packet's progress now have
time limits (``df5009e``). Each limit was seen failing once, on a copy of
the bench with a fault forced at its site (the engine or a port's Rx agent
stopped, a stream stalled, ``tx_ready`` held), 21 runs in all, each ending
at its limit with its own message. The link resets after a single-beat OUT
already started with every port up. Their resets at about 12 to 16 ns
land while the beat is unpacked into the Tx FIFO, and a copy of
``rpm_tx_unpack`` without the FIFO-run term in its reset fails the step.
The offsets now run to 56 ns, so that resets also meet the packet on the
link: 141 of 392 OUTs are taken whole, 40 complete good and 352 with the
link reset status, both allowed. ``make bench``: 11 of 11 runs pass.

Not run
-------

The top's detailed route, its routed ECOs and sign-off, B0's top, flat
timing and the scan shift of a routed top of this RTL, ``make signoff``
from a clean checkout, and a second build compared output by output.
