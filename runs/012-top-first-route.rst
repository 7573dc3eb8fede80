Run 012: the top's first detailed route
=======================================

The top was built from synthesis on the final slice views (``make
route-top`` at ``bad60cc``). It reached global route with no overflow and
stopped in the first pass of detailed routing.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS, SS / FF
     - grant loop at SS
   * - clock trees (core_clk flops 575.5 to 717.2 ps)
     - +39.7 ps
     - -157.4 / -135.7 ps
     -
   * - repair after the trees
     - -6.4 ps, TNS -6.4 ps
     - +13.2 / +5.3 ps
     - +363.2 ps
   * - global route and its repair
     - -35.8 ps, TNS -43.6 ps
     - +16.3 / +8.0 ps
     - +312.9 ps

Global route needed extra iterations but ended with no overflow, at 16%
usage overall (M2 25.3%, M3 16.3%, M4 21.4%). Repair left 42,121 cells,
with 6,268 hold buffers and 1,260 spares.

Detailed routing then stopped with 13 errors like these, all at SRAM pins:

::

    Failed to find a path between pin u_tag_table.u_header.u_macro/waddr_in[0] and source aps
    [ERROR DRT-0255] Maze Route cannot find path of net net2663 in worker of routeBox ( 223440 255360 ) ( 227430 259350 ).

Cause
-----

Each failing pin lies on an M4 track that a supply via stack blocks. The
stack joins an M2 rail to a core-grid M5 strap beside the SRAM's pin edge,
and its M3 and M4 pads sit on the pin's row:

::

    pin u_tag_table.u_header.u_macro/waddr_in[0]  226.936 258.366 226.960 258.390
    VDD VIA34_1_2_58_52                            229.526 258.373 229.618 258.407

The slice places no cell within 2.16 um of an SRAM and has no such stack
there. The top keeps a 1.08 um halo, so its grid reaches closer.

Fix
---

Before global routing, the stage now clears the rail-to-strap via stacks
(M2 to M5 vias and their M3 and M4 pads) in a 3 um lane in front of each
SRAM's pin edge. That removed 2,748 shapes, and ``check_power_grid`` still
finds every shape of VDD and VSS connected. The rails are fed by the straps
beyond the lane. Global and detailed routing are run again from the
repaired database.
