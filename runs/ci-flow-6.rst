ci-flow-6: the whole CI from a clean clone of 47da0fe
=====================================================

``.ci/run`` was run in a fresh clone of commit 47da0fe (the code of
release-2 with the renewed record), with an empty build folder, an
environment holding only PATH and an empty HOME, and the default eight
threads. It passed (exit 0) in 2,843 s (47.4 minutes). The model tests, the
project's RTL checks with the two new reset checks, lock, design, bench,
coverage and mutants at both levels, the flow checks, the equivalence of both
routed netlists with the RTL, the early sign-off and the floorplan check
passed. The top's flow check is FAIL-pending under top_timing::

    negative slack, listed in signoff/pending under top_timing: setup -20.4 ps at slow (clk_dsp)

That is the figure of release-2's final report, so the CI's top flow matches
the release build.

The CI run before this one, on the previous submission, stopped after
1,942 s because the machine's disk was full ("No space left on device" in
the top's flow check and the equivalence run). Scratch builds of the
development runs had filled it, and they were removed before this run.
