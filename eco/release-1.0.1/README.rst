Release 1.0.1 metal-only ECO
============================

Release 1.0.1 is release 1.0 with its top's M9 strap ends cut back to the die, which they passed by
9 nm at both ends. These are that release's ECO stage, its make rules and the sign-off configuration that
judged it against the final stage. Later releases draw the straps inside the die, so no build and no CI
run uses them.

* ``eco.tcl``: the ECO stage on the routed top (from ``flow/wbd/eco.tcl``).
* ``eco.mk``: its make rules (from ``flow/wbd/wbd.mk``).
* ``wbd-1.0.1.toml``: its sign-off configuration (from ``signoff/wbd-1.0.1.toml``).

They run at commit ``4f13fec``, where they stand in those places: build release 1.0.1 from that commit
(README, Releases). The copies here are kept as they were there.
