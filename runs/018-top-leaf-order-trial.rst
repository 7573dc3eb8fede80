Run 018: the top with chains ordered by leaf, to global route (trial)
=====================================================================

This trial built the top from placement to global route on run 011's
slice views, with the chains ordered by clock leaf after the tree, no
mirroring and the repair's new slew margin, to judge those changes before
the slice's new views were ready.

Ordering each domain as a whole (as in the slice) cut the leaf changes in
the top's chains from 4,526 to 990 and the hold buffers at the repair
stage from 5,806 (run 015) to 3,310, of which 686 on scan inputs. Global
routing then did not converge. The first pass ran its 50 extra iterations,
dropped the clock rules of one net after another and started again:

::

    [INFO GRT-0102] Start extra iteration 49/50
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_dn_staging.g_port\[5\].g_slot\[3\].allocate_clk
    [INFO GRT-0102] Start extra iteration 1/50

Run 015 had converged after 31 extra iterations. The half-perimeter wire
of the stage before routing shows where the demand came from:

.. list-table::
   :header-rows: 1

   * - nets
     - run 015
     - trial, whole domains
   * - scan inputs
     - 29,030 um
     - 39,991 um
   * - clock
     - 20,036 um
     - 21,293 um
   * - other
     - 297,734 um
     - 295,373 um

The order joins each leaf's flops, which lie up to 12 um apart, so most
shift hops grow from 1 to 2 um to 3 to 10 um, and the 11 mm more of scan
wire fall in the strip, where run 015's map read 88.9% at the 90th
percentile. Two fixes were taken:

- The top orders its chains by leaf within windows of 64 flops of their
  placement order (``scan_order_window``). On run 015's tree that leaves
  1,947 leaf changes for 3.6 mm of wire, against 990 for 6.1 mm.
- With windows, global routing at an adjustment of 0.25 still ran past 45
  extra iterations. At 0.20 it converged in 11 (35 s, 0 overflow, 15.3%
  of the resources used, M7 under 1%). Restoring ``optimize_mirroring`` at
  0.25 did not converge within 24 iterations either, so mirroring is not
  the cause. The top routes at 0.20 from run 019 on.

The trial was stopped at global route. No detailed routing was run on it.
