Runs
====

Every run that decided something has a record in this folder. Setup and hold are
at the slow and fast corners, with ideal clocks before the tree.

=====  ==========  ===========  =======  ========  ========  ========  =====  ==========
run    commit      stage        WNS ns   TNS ns    hold ns   overflow  DRC    cell area
=====  ==========  ===========  =======  ========  ========  ========  =====  ==========
S1     5d14581     synthesis    n/a      n/a       n/a       n/a       n/a    0.849 mm2
P1     5d14581     placement    -2.228   -503.7    -0.584    n/a       n/a    1.113 mm2
P1     f9bca94     placement    -1.997   -357.1    -0.222    n/a       n/a    0.818 mm2
P2     53246a1     placement    -0.205   -5.2      -0.232    n/a       n/a    0.843 mm2
C1     53246a1     clock tree   -0.077   -0.42     +0.080    n/a       n/a    0.924 mm2
G1     53246a1     tree, GRT    -0.052   -0.21     +0.078    0         n/a    0.924 mm2
R1     53246a1     final        -3.735   -136.2    -0.523    0         0      0.928 mm2
R2     53246a1     final        -0.369   -2.25     -0.278    0         n/a    n/a
R3     e0e6b23     final        -3.205   -65.8     -0.126    0         n/a    n/a
R4     b1b91b2     final        +0.014   0.0       +0.025    0         0      0.996 mm2
R5     R4 + ECO    ECO          +0.004   0.0       +0.027    0         n/a    n/a
R6     92468d4     final        +0.004   0.0       +0.027    0         0      0.997 mm2
R7     5e426c0     final        -0.009   -0.009    +0.017    0         0      0.971 mm2
C2     several     clock tree   n/a      n/a       n/a       n/a       n/a    trials
R8     436fbae     clock tree   +0.043   0.0       +0.046    n/a       n/a    0.942 mm2
R9     a26eb89     final        +0.101   0.0       -0.480    0         0      0.955 mm2
R10    eb99e0f     clock tree   +0.052   0.0       +0.051    n/a       n/a    0.938 mm2
R11    03e77e0     final        +0.153   0.0       +0.015    0         0      0.938 mm2
S2     03e77e0     cell count   n/a      n/a       n/a       n/a       n/a    n/a
P4     cdcae04     placement    -0.844   -14.1     -0.698    n/a       n/a    0.880 mm2
E14    cdcae04     R9 ECO       +0.101   0.0       +0.050    0         n/a    n/a
R12    98d081a     final        +0.067   0.0       +0.025    0         0      0.942 mm2
E15    3193858     R12 ECO      +0.067   0.0       +0.024    0         0      n/a
R13    8f152c3     final        +0.067   0.0       +0.024    0         0      0.942 mm2
E16    21dd82f     rev 02 ECO   +0.063   0.0       +0.027    0         n/a    n/a
R14    21dd82f     final, ECO   +0.063   0.0       +0.027    0         0      0.944 mm2
R16    9776ce7     final, ECO   +0.027   0.0       +0.031    0         0      0.944 mm2
E17    by hand     rev 02 ECO   +0.067   0.0       n/a       0         n/a    n/a
E18    by hand     rev 02 ECO   -0.413   -2.988    n/a       0         n/a    n/a
E19    9390a24     rev 02 ECO   -0.043   -0.068    n/a       0         n/a    n/a
E20    940ed2d     rev 02 ECO   +0.062   0.0       +0.026    0         0      0.943 mm2
R18    940ed2d     final, ECO   +0.062   0.0       +0.026    0         0      0.943 mm2
=====  ==========  ===========  =======  ========  ========  ========  =====  ==========

Records: ``S1_first_synthesis.rst``, ``P1_first_placement.rst``,
``P2_placement_after_rtl_fixes.rst``, ``C1_clock_tree.rst``, ``G1_pin_channels.rst``, ``R1_first_route.rst``, ``R2_route_with_repair.rst``,
``R3_fixed_outline.rst``, ``R4_closure_pass.rst``, ``R5_electrical_eco.rst``, ``R6_release.rst`` (release 1.0),
``R7_area_pass.rst``, ``P3_placement_buffers.rst``, ``C2_tree_stage_trials.rst``, ``R8_scan_reorder.rst``,
``R9_ctl_clk_hold.rst``, ``R10_leaf_merge.rst``, ``R11_macro_clocks.rst`` (release 1.1, signed off),
``S2_cell_count.rst``, ``P4_region_members.rst``, ``E14_control_rounds_on_R9.rst``,
``R12_release.rst`` (clean run, sign-off passed, views check failed), ``E15_port_nets.rst``,
``R13_release.rst`` (release 1.2, clean run, signed off), ``E16_rev02_eco.rst`` (first ECO of
revision 02, by hand), ``R14_rev02_clean_run.rst`` (clean run, revision 02 failed on unrouted
nets), ``R16_rev02_release.rst`` (release 1.3, clean run, not signed off). The rows of E16, R14
and R16 give revision 02's figures on the ECO database; E16's and R14's leave out 613
unrouted nets. ``E17_rev02_reuse.rst`` (E17 to E20: held neighbours, cones that reuse the
release's nets; setup of E17 to E19 from the flow's routed timing, E20's from sign-off),
``R18_rev02_release.rst`` (release 1.3, clean run, revision 02 signed off; its row gives
revision 02's figures).
``signoff.csv`` holds the figures of the recorded sign-off runs: rows ``evm`` from R13
(commit de54997) and rows ``evm_rev02`` from R18 (commit 01fb0ae); release 1.1's and R12's
are in the file at their commits. From run R3 on, WNS and hold are sign-off's figures where a
sign-off run was made (the flow's own figures are in each record).
