Hold buffer sorts of the release builds
=======================================

Generated files. Each ``*_STAGE.txt`` is the output of ``make hold-buffers-top
HOLD_STAGE=STAGE`` (``scripts/hold_buffers.tcl``) on one build of the top at
six threads, with the tool's own lines left out.

Release 1.6 (run record *Release 1.6: unused words still arriving, and the
slice's clock tree*):

* ``base``: the release 1.6 layout, from the development build of commit
  ``bf307a1``, whose flow the record run's commit keeps unchanged.
* ``density_0.68`` and ``density_0.72``: commit ``bf307a1`` with the one line
  ``set flow(density)`` of ``flow/wbd/setup.tcl`` set to 0.68 and to 0.72,
  built in a work tree of their own on that development build's synthesis and
  slice.

Release 1.5 (run record *Release 1.5: a tile's unused words*), with the prefix
``release_1.5_``:

* ``release_1.5_base``: the release 1.5 layout, from the record run of commit
  ``767075c``, whose flow is that of ``1abfcb1``.
* ``release_1.5_density_0.68`` and ``release_1.5_density_0.72``: commit
  ``1abfcb1`` with the one line ``set flow(density)`` of
  ``flow/wbd/setup.tcl`` set to 0.68 and to 0.72, built in a work tree of
  their own on a development build's synthesis and slice, whose slice DEF
  equals the record run's.

Release 1.4.1 (run record *Release 1.4.1: the slice's clock tree and the
top's clock latency*), with the prefix ``release_1.4.1_``:

* ``release_1.4.1_base``: the release 1.4.1 layout, from the record run of
  commit ``f04b31d``.
* ``release_1.4.1_density_0.68`` and ``release_1.4.1_density_0.72``: the same
  commit with the density set as above, built on the record run's synthesis
  and slice.

Release 1.4 (run record *Release 1.4: command path order, tile boundaries
and the scan enable timed*), with the prefix ``release_1.4_``:

* ``release_1.4_base``: the release 1.4 layout, built from commit
  ``8a9053d``.
* ``release_1.4_density_0.68`` and ``release_1.4_density_0.72``: commit
  ``86d18ed`` with the density set as above.

Release 1.3 (run record *Release 1.3: the top's clock tree, setup margin and
hold buffers*), with the prefix ``release_1.3_``:

* ``release_1.3_base``: the release 1.3 layout, built from the flow of commit
  ``21acffb``.
* ``release_1.3_density_0.68`` and ``release_1.3_density_0.72``: the same
  commit with the density set as above.

Release 1.2 (run record *Release 1.2: hand-off on sign-off's parasitics, the
slice's hold and the top's clock power*), with the prefix ``release_1.2_``:

* ``release_1.2_base``: the release 1.2 layout, commit ``7532d1d``.
* ``release_1.2_density_0.68`` and ``release_1.2_density_0.72``: the same
  commit with the density set as above.

Release 1.1 (run record *Release 1.1: hold recovery at the top*), with the
prefix ``release_1.1_``:

* ``release_1.1_base``: the release 1.1 layout, commit ``0cb0098``.
* ``release_1.1_density_0.68`` and ``release_1.1_density_0.72``: the same
  commit with the density set as above.
* ``attempt_3_*``: the same three builds at commit ``535604c``, whose clock
  stage still gave every smallest clock branch buffer with several loads the
  strongest size.
* ``attempt_2_*``: the same three builds at commit ``926b435``, whose global
  route stage read the constraints only after routing.
* ``attempt_1_5_1_global_route.txt``: the first attempt, which read the
  constraints on estimated wires and kept the layout tool's default hold
  repair. Its floorplan placed the macros one row higher than the later builds.

``release-1.2-top-baseline.csv`` holds the figures of release 1.2's top that
the release 1.3 targets compare against. ``release-1.0-baseline.csv`` holds the figures of release 1.0 that ``make
release-targets`` (``scripts/release_targets.py``) compares against. That
target sorts this build's routed top itself and reads the two density builds'
sorts from here. ``release-1.1-slice-baseline.csv`` holds the figures of
release 1.1's slice that the slice's own targets compare against.
