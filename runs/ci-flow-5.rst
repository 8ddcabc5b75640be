ci-flow-5: the whole CI from a clean clone of main after the release
====================================================================

``.ci/run`` was run in a fresh clone of commit 1f59fcd, with the scan inputs
timed again and slew repaired on the routed wires (b673d80), with an empty
build folder, an environment holding only PATH and FLOW_HOME, an empty HOME,
and the default eight threads. It passed (exit 0) in 2,383 s (39.7 minutes).
The model tests, the project's RTL checks, lock, design, bench, coverage and
mutants at both levels, the flow checks, the equivalence of both routed
netlists with the RTL, the early sign-off and the floorplan check passed. The
top's flow check is FAIL-pending under top_timing, with setup -17.0 ps at the
slow corner in the flow's final report, the figure that fix-q1 read on a
separate build of the same inputs.
