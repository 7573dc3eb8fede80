Run 037: B0's slice on run 036
===============================

``make b0-slice`` at ``84bdfdc`` on run 036's routed slice: B0's
synthesis, the credit patch from A0's spares, its proof, the held route,
GDS, views and B0's own checks, at the flow's pinned thread counts.

::

    b0: 808 free spare gates
    b0: b0_rx_credit uses 14 spare gates
    b0: 2 pins of existing cells moved
    b0: 36 nets to route
    prove: PASS, 2 points of the patched netlist equal B0's synthesized netlist

The fourteen gates stand 1.6 to 3.9 um from their anchors, in clusters 33,
95, 96 and 97, as in run 030. A0's own netlist fails the proof, as it must.

The held route took three rounds. The first routed the 36 nets clean by
the router's count, and its check gave five keep-outs; the second left one
violation, whose net was given back; the third ended at none, with 37
wires copied in.

.. list-table::
   :header-rows: 1

   * - B0 check
     - result
   * - XOR below M1
     - PASS, no layer below M1 differs (a moved cell fails it: 14 layers)
   * - spares
     - PASS, 14 gates of at most 30 (31 gates fail it)
   * - clock tree
     - PASS, 982 clock cells in place and 7,865 clock pins unchanged (one
       moved clock buffer fails it)

Sign-off
--------

``signoff run signoff/rpm_slice_b0.toml --record -j 8``::

    OPEN  clocks       20 of 22 items passed, 351 s
    SIGNOFF OPEN rpm_slice_b0 (not signed off): 28 passed; open: clocks; not applicable: antenna, rebuilt, levels, faults, record

The open item is A0's: the clock pin slew at TT, 60.694 ps on
``u_port0.u_rx_fifo.rd_eop``, which the patch leaves as it is. Its first
run read the pending row for the slice alone and failed on it; the row was
widened to both steppings (``rpm_slice*``), and run 039 closed it. Frozen passes (7 of 7): the patch
moved no cell and changed no layer below M1.
