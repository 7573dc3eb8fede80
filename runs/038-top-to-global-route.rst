Run 038: the top of the current RTL to global route
===================================================

``make build/flow_top/5_1_grt.odb`` with the flow of ``d0e0f2c`` (the
same as ``84bdfdc`` but for the delay cells' names) on run 036's slice
views, at twelve threads, to judge the flow's changes before a detailed
route. The top's netlist leaves 6 flops with an asynchronous clear out of
scan, and placement gave each tied pin its own tie cell (393 TIEHI and 55
TIELO).

Slot outputs delayed ahead of hold repair
-----------------------------------------

::

    slot hold round 1: 60 of 288 slot registers short of the hold margin
    slot hold round 2: 4 of 288 slot registers short of the hold margin
    slot hold round 3: 0 of 288 slot registers short of the hold margin
    slot hold: 64 delay cells on slot register outputs

None of the 23 class and engine-tag registers of the grant loop has a hold
buffer at its input after repair (run 035: two HB4xp67, 198.6 ps at SS, on
the class register that ended B0's worst path, and two on
``grant_engine_tag``). The first attempt of the stage stopped on a crash
inside ``insert_buffer`` while it made up a name, and on a pattern that
missed the arbiter's ``grant_engine_tag``; both were corrected before this
run (``d0e0f2c``, and the pattern in ``84bdfdc``).

Global route
------------

No overflow (M2 23.4%, M4 21.7% of resources, 515,643 um of wire).

::

    grt        corner   setup WNS  setup TNS   hold WNS   hold TNS
    grt        SS           -74.0    -4528.3      -20.2     -504.4
    grt        TT           131.0        0.0       -9.1      -76.3
    grt        FF           244.0        0.0      -24.1     -244.2
    grt: 42525 cells (1924 clock tree, 4131 hold buffers, 5057 other buffers, 1325 spares), 10 macros, 6382.5 um2 of cells
    grant loop slack 291.7 ps at SS at grt, against the 250 ps reserve

Setup misses at the engine's input registers. The repair stage's own
report read -78.1 ps at SS (TNS -2,190.1 ps), where the clock tree's had
read +30.5 ps. A separate read of the repaired database on placement
parasitics put the worst path from ``s_axis_tdata[44]`` to
``u_dn_staging.main_data[44]`` at -105.7 ps: three HB4xp67 hold buffers (394 ps at SS) on the input, and
the register clocked at 549.3 ps, about 100 ps before the core clock's mean
arrival, against which the port budget counts. The tree's report gives the
top's 6,450 flops 561.8 to 727.3 ps of insertion, a spread of 165.4 ps (the
plan sets 150). The same registers then need hold buffers at FF and lose
setup at SS. Not yet understood: why the input registers sit on an early
branch with these slice views, where run 033's top met setup (+8.6 ps).

Run 039 read the same tree at each corner alone: the input registers are
15 to 23 ps after the mean arrival at every corner. The 549.3 ps is the
setup read, with the capture clock derated early, against a launch
reference on the macro tree derated late; the two share no clock path.

Not run
-------

The detailed route (about three hours at twelve threads) was not started,
since a route with setup at -74 ps would not have been judged ready.
