Repeated builds
===============

A rebuild of the same committed flow must give the same files, or the top's levels check, which
compares the slice's GDS with the one its own sign-off run judged, fails after a clean build. The
layout tool wrote the time of writing into every library and structure record of the GDS, so two
builds with identical shapes gave different files. Since ``996ce43`` the flow rewrites those stamps
to 2000-01-01 (``scripts/gds_fixed_date.py``), which fails on a file that does not parse as a GDS
stream.

We built the slice from synthesis to GDS in two empty build folders, each from a fresh clone, and
compared the results by SHA-256.

.. list-table::
   :header-rows: 1
   :widths: 26 14 30 30

   * - build
     - commit
     - ``6_final.def``
     - ``6_final.gds``
   * - ``make gds-slice``, empty folder
     - ``838c995``
     - identical to the next two
     - ``1654c5c7a9e8...8f147e2f``
   * - ``make -j3 signoff``, empty folder
     - ``f694f42``
     - identical
     - ``1654c5c7a9e8...8f147e2f``
   * - the earlier clean build of ``862e274``, its GDS stamps rewritten by the same script
     - ``862e274``
     - identical
     - ``1654c5c7a9e8...8f147e2f``

The slice's layout runs at a fixed four threads (``SLICE_PNR_THREADS``). At another thread count
the placer and router give other results, so the count is part of the flow.

The first ``make -j3 signoff`` stopped in the slice's routing, because a parallel make ran the
flow's route and fill stages, named on one command line, at the same time (the fill stage found no
routed database). The flow's stage commands now run with ``-j1`` (``f694f42``).

The top repeats too. The top of the whole ``make signoff`` run of ``1ace960`` and a second build of the
same flow in another build folder (from synthesis, for the ECO's top GDS, at ``c66c428``, whose commits
since touched no stage of the frozen top) gave byte-identical ``6_final.def`` files, at the pinned eight
threads.
