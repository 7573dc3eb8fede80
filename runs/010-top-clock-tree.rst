Run 010: the top's clock trees
==============================

The top was taken from synthesis through repair after the clock trees
(``make build/flow_top/4_2_repair.odb``) on the routed slice's abstract and
on interim slice timing models written from the slice's global-route
database. Those models carry estimated parasitics, so the slack figures
below are for judging the tree. They are measured again on the final views
in the next run.

Cause
-----

The earlier tree (flow at ``c9a2245``) left the top's registers spread over
about 300 ps at SS, and repair then added 6,783 hold buffers and still
missed both setup and hold. Clustering the clock gates as tightly as the
registers (``-macro_clustering_size 16 -macro_clustering_max_diameter 12``)
changed nothing: the ungated registers still spread from 527 to 914 ps.

The register tree's second buffer stood at y = 3.5 um, in the band under
the slices. About 35 spare flops had been put in clusters there, although
the band holds no register of the top. The tree builder therefore spread
the register tree over the slices, 210 um high, and the resizer buffered
its long wires on one side only:

::

    clkbuf_0_core_clk_regs      215.8 214.9 -> clkbuf_1_0_0_core_clk_regs@215/3
    u_dn_staging.main_data[41]  753.0 ps   ... clkbuf_3_3_0_core_clk_regs, wire4776
    u_arbiter.pool[95]          568.3 ps   ... clkbuf_3_6_0_core_clk_regs, clkbuf_2_3_1_core_clk_regs

Leaving out the long-wire repair made the spread 812 ps, and buffering the
tree's segments every 50 or 100 um, or balancing its levels, left it at
378 to 431 ps.

Fix
---

A spare cluster now takes flops only where a register stands within the
15 um spare radius; elsewhere it takes the gates of the mix alone. Of 180
clusters, 70 have no flops, and 110 spare flops remain, all beside
registers. The spares still make 3.41% of the instances.

.. list-table::
   :header-rows: 1

   * - figure
     - before (band spare flops)
     - after
   * - core_clk flops at SS, insertion
     - 527.2 to 914.0 ps
     - 581.5 to 783.1 ps
   * - ungated registers at FF
     - 316 to 644 ps
     - 402 to 470 ps
   * - setup WNS at SS after repair
     - -72.5 ps (``c9a2245``)
     - -13.0 ps, TNS -51.5 ps
   * - hold WNS after repair, SS / FF
     - -117.5 ps at FF (``c9a2245``)
     - +12.5 / +7.7 ps
   * - hold buffers
     - 6,783
     - 6,131
   * - grant loop at SS
     - +45.1 ps
     - +254.1 ps

Most hold buffers sit on scan inputs between neighbours of a chain on
different leaves. The slack is re-measured on the final slice views, and
the remaining setup miss is left to repair at global route.
