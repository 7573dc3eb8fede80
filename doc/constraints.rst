Palomara-RPM constraints
========================

The block is timed in two modes, functional (``func``) and scan shift
(``shift``), at each of its two levels, ``rpm_slice`` and ``rpm_top``. Each
level has one SDC file for each mode in ``flow/sdc``. Times are in ps and
loads in fF, because those are the units of the ASAP7 Liberty, while the
sign-off configurations in ``signoff/`` state the same budgets in ns.

Clocks
------

Every clock is created on its own port. The register clock is the core
clock divided by two outside the block with its rising edges aligned, so
both are created at time zero and timed together as related clocks. The link
clocks are asynchronous to the core clock and to each other.

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - level
     - ``func`` period
     - ``shift`` period
     - uncertainty (hold, setup)
   * - ``core_clk``
     - ``core_clk``
     - both
     - 1176 ps
     - 10 ns
     - 8 ps, 35 ps
   * - ``axil_clk``
     - ``axil_clk``
     - top
     - 2352 ps
     - 10 ns
     - 8 ps, 35 ps
   * - ``link_clkN``
     - ``pN_link_clk``
     - both (N = 0 and 1 in a slice, 0 to 7 at the top)
     - 3200 ps
     - 10 ns
     - 100 ps, 100 ps

Every cell and net delay is derated by 5% early and late. The SRAMs
(``fakeram_256x128``, ``fakeregfile_64x64`` and ``fakeregfile_128x64``)
have a typical Liberty view only, so their cell delays are derated by 10%,
and every figure that rests on them is an estimate. Every input is driven by
a ``BUFx2_ASAP7_75t_L``, clock inputs included, and every output drives
5 fF.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - the functional periods
   * - ``shift``
     - 1
     - 1
     - 10 ns on every clock, each from its own port

The scan enable is also the test enable of every clock gate, so in ``shift``
every gated register is clocked.

Port budgets
------------

A budget is the share of the cycle that the outside of a level takes, given
as the input or output delay. Every budget counts from the mean clock
arrival at the level's registers, through ``at_mean_arrival`` of
``/opt/signoff/sdc.tcl``, so it stays right once the clock tree is built.
The minimum delay is 0 on every port, so hold is checked against a partner
that changes at the clock edge.

The top's budgets are those of the specification:

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - budget
   * - link, each port
     - ``pN_rx_*``, ``pN_tx_*``
     - ``link_clkN``
     - 1280 ps
   * - engine streams
     - ``s_axis_*``, ``m_axis_*``
     - ``core_clk``
     - 590 ps
   * - register port
     - ``s_axil_*``
     - ``axil_clk``
     - 1060 ps

The slice's budgets follow from the top's, split as below. They stand in
``signoff/rpm_slice.toml``, where sign-off holds the slice's SDC to them.

.. list-table::
   :header-rows: 1

   * - slice ports
     - clock
     - slice budget
     - derived from
   * - ``pN_rx_*``, ``pN_tx_*``
     - ``link_clkN``
     - 1320 ps
     - the top's 1280 ps, plus 40 ps for the south band
   * - ``sw_pN_*`` in and out, ``cfg_timeout``, ``core_rst_n``
     - ``core_clk``
     - 588 ps
     - half of the 1176 ps cycle

Link ports
~~~~~~~~~~

Between a top pin and its slice pin there is only the 5 um south band, with
one port buffer on the way. The link clock enters beside its port and passes
the same band with a buffer of its own, so the band delays clock and data
alike and the difference stays within a few ps. The slice therefore gives the
outside the top's 1280 ps and 40 ps more, which covers the band's data
buffer (about 45 ps at SS with 5 fF) when the clock's buffer is smaller.

Switch ports
~~~~~~~~~~~~

Every switch port is registered on both sides: in the top by the register
stage above each slice, in the slice by the band of switch-side registers
along its north edge. One core cycle of 1176 ps is split in equal halves of
588 ps. The top's half holds the clock-to-output of its register, the wire
across the strip's south edge and, upstream, the 2:1 AND-OR merge. The
slice's half holds the wire from its pin to its boundary register and that
register's setup. At SS the largest of these, the top's upstream path, comes
to about 250 ps (81 ps from clock to output, two buffers of 45 ps, the AND-OR
and 60 um of wire), so each side keeps more than 300 ps for its clock tree
and repair. These figures are estimates from the kit's Liberty, before
placement.

The configuration input ``cfg_timeout`` and the registered core reset
``core_rst_n`` take the same budget, so you must drive each of them from a
register of the top within the top's half cycle of the slice, not from the
register file at the strip's west end directly.

Scan ports
~~~~~~~~~~

In ``func`` the scan ports are idle, and each is given half the period of its
chain's clock at the slice, of which the top's wires take 100 ps. In
``shift`` the tester takes 3 ns each way at the top's pins, and the slice
gives the outside 3.5 ns, of which the top's wires take 0.5 ns. Chains 0 to
5 of a slice are on ``core_clk``, chain 6 on the link clock of local port 0
and chain 7 on that of local port 1. At the top, chains 32 to 38 are on
``core_clk`` and chain 39 is on ``axil_clk``.

Exceptions
----------

There are no clock groups and no full false paths. Every path between two
asynchronous clocks that is not listed here is timed as a synchronous path,
and an unsynchronized crossing then shows as a setup or hold failure. Every
crossing ends at the first stage of an ``rpm_sync2`` (instances named
``*_sync``, first stage ``stage1``), and every raw reset at the
asynchronous clears of both flops of an ``rpm_reset_sync``. Each is bounded
to one core period with ``-ignore_clock_latency``, with its hold or removal
check removed. The same bounds hold in both modes.

.. list-table::
   :header-rows: 1

   * - level
     - from
     - to
     - bound
     - reason
   * - both
     - ``scan_en``, ``test_mode``
     -
     - case analysis
     - the mode's value (section Modes)
   * - slice
     - ``core_clk``
     - synchronizer first stages
     - 1176 ps, no hold
     - Gray pointers and returned-space counts, FIFO handshake states and the
       stretched core reset, each seen through a synchronizer
   * - slice
     - ``link_clkN``
     - synchronizer first stages
     - 1176 ps, no hold
     - Gray pointers and sent-packet counts, and FIFO handshake states
   * - slice
     - ``pN_link_rst_n``
     - reset synchronizer clears
     - 1176 ps, no removal
     - the raw link reset, asynchronous at the pin, synchronized in both the
       link and the core domain
   * - slice
     - rate FIFO flag array (``*.flags``)
     - the reading half's ``rd_eop`` and ``rd_one``
     - 1176 ps, no hold
     - the end-of-packet and one-word flags are written a synchronizer
       delay before the other half reads them, behind the Gray write pointer
   * - top
     - ``core_rst_n``, ``axil_rst_n``
     - reset synchronizer clears
     - 1176 ps, no removal
     - raw resets, asynchronous at the pins
   * - top
     - ``pN_link_rst_n``
     - the slices
     - 1176 ps, no hold
     - raw link resets, synchronized inside each slice

Checking the constraints
------------------------

You check a level's constraints before routing with sign-off's early run,
on its placed database or else on its synthesized netlist:

.. code-block:: sh

   make early-slice
   make early-top

These run ``signoff run signoff/NAME.toml --early FILE --out
build/signoff_early_NAME``, which reads each SDC in each mode and corner and
judges the periods, uncertainty, derates, budgets, drivers and loads, the
bounds on every crossing, and the reasons and reach of every exception. Its
best verdict is SIGNOFF PARTIAL, because slack and the built clock tree are
judged only by a whole run.

What was checked
----------------

Both SDC files of each level were read by the early run on the first full
synthesized netlists (33,978 cells in the slice, 35,738 in the top's own
logic, buffers included):

.. list-table::
   :header-rows: 1

   * - level
     - input
     - ``sdc``
     - ``constrained``
     - ``exceptions``
     - verdict
   * - ``rpm_slice``
     - synthesized netlist
     - 24 of 24
     - 19 of 19
     - 3 of 3
     - SIGNOFF PARTIAL
   * - ``rpm_top``
     - synthesized netlist, slices as black boxes
     - 31 of 31
     - 12 of 12
     - 3 of 3
     - SIGNOFF PARTIAL

The slice's 20 exceptions cover 496 endpoints, and the top's 12 cover 40.
The slice has no Liberty view yet, so the top's paths into and out of the
slices were not judged, and neither were slack, clock latency or the port
reference pins, which only a whole run on a routed database judges.
