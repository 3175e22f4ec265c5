Sign-off run from a clean checkout
==================================

``make signoff`` was run once in a fresh clone of commit 4f7a288, with
``build/`` pointing at an empty folder, on 8 threads. It synthesized the
frozen RTL (commit 308f9b2), built the layout stage by stage to GDS with the
routed-database ECO, ran the whole ``signoff run signoff/lpc.toml`` and then
the project's own layout checks. The ECO script (``flow/route_eco.tcl``) and
its margins in ``flow/config.mk`` were brought to commit a04c75e in that
clone while global routing ran, before the ECO stage started. No other
file of the clone changed during the run.

Changes since the first sign-off run
------------------------------------

* The stacked ring macros stand 1 um apart, so the lower macro's
  ``rd_out[0]`` pin no longer lies 0.048 um from the upper macro.
* The scan reorder gives every scan port a buffer of its own and checks that
  no functional pin changes net (the second layout, variant ``fix``, showed
  it equivalent).
* The repair after global routing keeps margins of 40 ps setup, 20 ps hold
  and 20% slew.
* The routed-database ECO runs in ``make layout``.

The routed-database ECO
-----------------------

The ECO was first tried on the second layout's routed database. Read
straight from the extractor, the parasitics annotated only one analysis
point, and the ECO saw +181.8 ps of setup slack where sign-off and the final
report saw -35.6 ps. Written to a SPEF and read back, they gave -35.58 ps,
equal to the final report. The repair then found 17 slew violations, 24
setup endpoints and 247 hold endpoints under its margins.

The router took the changed nets' guides as open nets, as intended, but took
every other net with guides as open too, and routed it again over its own
wires::

    [INFO DRT-0184] Done with 319986 vertical wires in 13 frboxes and 242170 horizontal wires in 7 frboxes.
        Completing 30% with 1252910 violations.

With the guides of the unchanged nets cleared, the router dropped their
wires, reached 3,225,449 violations at the end of its first iteration and
crashed (``checkConnectivity break``, segmentation fault). The ECO now
destroys every signal wire after the repair and routes the whole block
again from the guides with the stock router settings. Up to the router, on
the second layout with the final margins (slew 10%, setup 20 ps, hold
10 ps), it resized 62 cells (57 of them to SLVT), inserted 46 slew buffers
in 38 nets and 303 hold buffers, and reached +20.4 ps of setup and +10.0 ps
of hold in its own extraction.
