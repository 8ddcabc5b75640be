ci-flow-8: the whole CI from a clean clone of 0c3eba0
=====================================================

``.ci/run`` was run in a fresh clone of commit 0c3eba0, the code of release
1.1, with an empty build folder, an environment holding only PATH and an
empty HOME, and the default eight threads, beside the release's own run. It
passed (exit 0) in 3,009 s (50.2 minutes). The model tests, the RTL checks,
lock, design, bench, coverage and mutants at both levels, the equivalence of
both routed netlists with the RTL, the early sign-off and the floorplan check
passed. The partition's flow check passes, and the top's is FAIL-pending
under top_timing, on the register-port write of the release's sign-off::

    setup  slow        -24.1  clk_dsp u_rel_seq.block_start$_SDFF_PP1_/D
    hold   fast         12.2  clk_dsp u_ctb.g_column[5].data[34]$_DFF_P_/SI
    negative slack, listed in signoff/pending under top_timing: setup -24.1 ps at slow (clk_dsp)

That is the figure of the release build's flow, so the CI's layout matches
it. ci-flow-7, on the release's first run's commit, had met setup at +4.5 ps.
