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

Diagnosis so far
----------------

The failing pins are the same few on three of the six SRAMs in both
attempts: the west pins of ``u_dn_staging.u_buffer_hi`` and
``u_tag_table.u_context`` and the east pins of ``u_tag_table.u_header``.
Each lies in a 4 um worker box that straddles the SRAM's pin edge, at the
foot of the boxes at y = 239.4, 247.4, 255.4 and 263.3 um. The other three
SRAMs, built and placed alike, route.

The first guess was the rail-to-strap via stacks of the core grid, whose M3
and M4 pads sit on some pin rows about 1.5 to 2.6 um from the pin edge:

::

    pin u_tag_table.u_header.u_macro/waddr_in[0]  226.936 258.366 226.960 258.390
    VDD VIA34_1_2_58_52                            229.526 258.373 229.618 258.407

A second run cleared those stacks in a 3 um lane in front of each SRAM's
pin edge before global routing (2,748 shapes, with every supply shape still
connected). Detailed routing failed on exactly the same pins, so the stacks
are not the cause, and the change was taken out again. Around
``u_dn_staging.u_buffer_hi.u_macro/wdata_in[1]`` the only shapes within
1.5 um are the tap cells of the 1.08 um halo, the M1 and M2 rails that end
at it, and M5, M7 and M9 straps. The slice, whose SRAMs keep cells 2.16 um
away, routes its SRAM pins cleanly.

A third build gave the top's SRAMs the slice's 2.16 um keep-out, from the
macro placement on. Timing after repair at global route came out better
(setup +3.4 ps at SS, hold +8.8 ps at FF), but detailed routing failed on
the same three SRAMs, in the same worker boxes, on the pins that now stand
in them. The keep-out is therefore not the cause either, and the setting
stays at 1.08 um.

In every failure the access points that the pin cannot reach lie on the
worker box's own edge, several over the SRAM itself:

::

    Failed to find a path between pin u_dn_staging.u_buffer_hi.u_macro/raddr_in[3] and source aps:
    ( 618 468 5 ) (Idx) / ( 171570 256400 ) (coords)
    Failed to find a path between pin u_tag_table.u_header.u_macro/waddr_in[6] and source aps:
    ( 615 643 3 ) (Idx) / ( 227430 258204 ) (coords)

The global routes of these nets cross the worker's edge above the macro,
where the detailed router cannot follow them down to the pin. The next run
lowers the global router's capacity over the SRAMs on M4 to M6, so that
their routes leave each pin beside the macro. The top is not routed.
