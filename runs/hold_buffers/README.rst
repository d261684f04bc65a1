Hold buffer sorts of the release 1.1 builds
===========================================

Generated files. Each ``*_STAGE.txt`` is the output of ``make hold-buffers-top
HOLD_STAGE=STAGE`` (``scripts/hold_buffers.tcl``) on one build of the top, with
the tool's own lines left out. The builds, all at six threads:

* ``base``: commit ``926b435``, the design of release 1.1.
* ``density_0.68`` and ``density_0.72``: the same commit with the one line
  ``set flow(density)`` of ``flow/wbd/setup.tcl`` set to 0.68 and to 0.72, built
  in a work tree of their own with the same synthesis and slice.
* ``attempt_1``: the first attempt of the run record *Release 1.1: hold recovery
  at the top*, which read the constraints on estimated wires and kept the
  layout tool's default hold repair; its floorplan still placed the macros one
  row higher than release 1.1 does.

``release-1.0-baseline.csv`` holds the figures of release 1.0 that ``make
release-targets`` (``scripts/release_targets.py``) compares against. That
target takes this build's own sort of the routed top and the two variants'
committed sorts.
