ci-flow-7: the whole CI from a clean clone of 7609e49
=====================================================

``.ci/run`` was run in a fresh clone of commit 7609e49, the code of release
1.1, with an empty build folder, an environment holding only PATH and an
empty HOME, and the default eight threads. It passed (exit 0) in 3,064 s
(51.1 minutes), with release 1.1's own run on the same machine at the same
time. The model tests, the project's RTL checks with the reset checks of
reset-cases-2 (``reset-alone``, 8 starts, and ``reset-traffic``, 4 runs),
lock, design, bench, coverage and mutants at both levels, the equivalence of
both routed netlists with the RTL, the early sign-off and the floorplan check
passed. Both levels' flow checks pass, the top's now without its pending
row::

    setup  slow         11.2  clk_dsp g_bank[0].u_bank.u_mem/addr_in[1]       (sbc_port)
    hold   fast          4.8  clk_dsp reg_wdata_q[0]$_DFF_P_/D                (sbc_port)
    setup  slow          4.5  clk_dsp u_ctb.word_data[57]$_SDFF_PP0_/D         (sbc_top)
    hold   fast         12.4  clk_dsp u_ctb.pack[63]$_DFF_P_/SI                (sbc_top)

These are the figures of release 1.1's flow, so the CI's layout matches the
release build. The bench's runs took 44 s against its 40 s budget, which
sign-off notes but does not fail.
