Run 040: a second slice build, and the top's detailed route
===========================================================

Second slice build
------------------

``make route-slice views-slice`` ran from a clean checkout of ``e30356a``
in a build folder of its own, beside the top's route, and
``make compare-slice-builds`` compared it with run 039's slice::

    5_1_grt.odb              0b14c11ad649 518c35e567a8 DIFFERENT
    5_2_route.odb            585754e3ceb8 585754e3ceb8 same
    compare: 23 of 24 files equal

Every stage's database, the DEF, netlist, SPEF, GDS, LEF and the three
timing models are equal byte for byte, but for the global route's
database. Its DEF and its route guides, written from both, are equal, and
so is every stage after it. Run 039's copy was written in the session
before, from the same inputs by hash, and what else in it differs was not
found. The comparison fails on it, as it must.

The top's detailed route
------------------------

``make route-top`` at ``ed3ca66`` (twelve threads) finished global route
as in run 039 and started the detailed route at 16:08. The router's
violations after each iteration::

    17169 4764 3719 876 587 502 357 279 206 201 127

Its first iteration took 40 minutes, the second 30, and the later ones
about 7 each; run 025's route of earlier RTL ended at 0 after eight
iterations (20009 4216 3154 254 92 20 20 0). At the time of this record the
route is still running, so no routed figure of the top is read.
