R026: make signoff over four levels from a clean clone, flows only
==================================================================

A clean clone of commit 2982082, beside the locked limits and with ``build/`` linked to an empty cache folder, ran the project's whole sign-off target::

   make signoff NUM_THREADS=8

The run was meant to show that ``make signoff``'s new order works from nothing and that the flows repeat their recorded databases when the grade's flow runs beside the base's.
It was stopped after the base's sign-off, during the base's own checks, so it is not the release run.

Order and times
---------------

``make signoff`` built the base's synthesis and floorplan (45 s), then started the grade's flow (``make grade-gds``, 4 threads) in the background and went on with the base (8 threads).
Both flows ran side by side to their GDS without a stage of one touching the other's folder: every hash in ``build/fce`` holds 8 threads and every hash in ``build/fce_150`` holds 4.

.. list-table::
   :header-rows: 1

   * - flow
     - placement
     - detailed route
     - routed ECO
     - strict antenna stage
     - synthesis to GDS
   * - ``fce``, 8 threads
     - 340 s
     - 729 s
     - not a stage of the base
     - 1,287 s
     - 45 min
   * - ``fce_150``, 4 threads
     - 217 s
     - 1,795 s
     - 421 s
     - 516 s
     - 57 min

Reproduction
------------

``make base-md5`` on the clone's ``build/fce``::

   final.odb            ba3322e0212bb859ceab785ef5968cad   ba3322e0212bb859ceab785ef5968cad   same
   final.v              7d87f52fb5f71a8cbf98d4319e68d97f   7d87f52fb5f71a8cbf98d4319e68d97f   same
   final.def            2bd39fc0509d878ee491d32b1df8cf0f   2bd39fc0509d878ee491d32b1df8cf0f   same
   BASE MD5 PASS: /var/cache/relcheck/build/fce repeats every database and netlist of runs/r021_fce_md5.txt

So the base built from nothing with release 1.3's scripts is release 1.2's, at every one of its 16 stage files.
Every stage database of the clone's ``build/fce_150``, from ``1_synth.v`` to ``final.odb``, ``final.v`` and ``final.def``, has the md5 of R025's working build, and its slow SPEF differs only in its ``*DATE`` line.

Base sign-off
-------------

``signoff run signoff/fce.toml`` (not the release bars, so the DRC ran the kit's extra rules too) passed with R021's figures::

   PASS  drc          3 of 3 items passed, 2763 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_latency_cycles=1505 synth_cells=91246 die_area_um2=2.8168e+06 core_area_um2=2.7242e+06
            cell_area_um2=9.0031e+05 wire_length_um=3.3896e+06 power_mw=33.084 period_ns=7.299
            setup_slack_ns=0.53152 hold_slack_ns=0.045287 timed_endpoints=27433 exceptions=20
            excepted_endpoints=2914 max_delays_ns=47.299
   SIGNOFF PASS fce: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not run
-------

The run was stopped in the base's own checks (in the strict antenna deck on the GDS), and nothing after them ran: ``fce_eco``, ``fce_meco``, and the grade's sign-off and own checks.
The release run, with ``RECORD=--release``, is still to be made. At the times above and R021's, it should take about four hours, since the grade's flow ends before the base's own checks do.
