..
   ==========================================================================
   signoff_2.rst   Sign-off of the repeatable layout
   ==========================================================================

###########################################
Run signoff-2: sign-off at commit e3e0bf9
###########################################

Two builds of one netlist gave different layouts, which split at the scan
stage: the chain script walked sets of object addresses, whose order
changes from run to run. The continuous-integration build of eadf312 came
out at +0.050 ns of setup in the flow's report, where the build behind
signoff-1 had +0.123 ns, and a later one at -0.006 ns. The script now
numbers its nodes, and the layout stages run with a fixed string hash seed
and eight threads. The test target's build of e3e0bf9 then gave a final DEF
byte for byte equal to the one signed off here.

``make final gds`` built the layout from e3e0bf9, and
``signoff run signoff/rhone_ldpc.toml --record`` passed all 29 checks.
The figures are in ``runs/signoff.csv``. The layout is the one in
``final_layout.png``.

=================================  ==================  ==================
Figure                             signoff-1           signoff-2
=================================  ==================  ==================
Setup, worst mode and corner       +0.200 ns           +0.102 ns
Hold, worst mode and corner        +0.099 ns           +0.097 ns
Flow's setup at the slow corner    +0.123 ns           +0.014 ns
Static drop, worst rail            1.11%               1.11%
Workload power, typical corner     288.1 mW            288.1 mW
Coverage, lines and branches       97.98%, 95.46%      97.98%, 95.46%
Mutants, all and control           29/30, 19/20        29/30, 19/20
Hold buffers                       1.10%               1.12%
Scan wire                          3.60%               3.60%
Global-route overflow              11, none in a       10, none in a
                                   channel             channel
Read path, slow corner             +0.666 ns           +0.815 ns
Macro-input hold, slow and fast    +0.403, +0.139 ns   +0.416, +0.136 ns
=================================  ==================  ==================

The flow's own setup margin is thin (+0.014 ns against the sign-off's
figure above), because the repair stops at zero slack. The misses and
unchecked items of signoff-1 stand unchanged: the scan wire share in
``signoff/pending``, two surviving mutants, the kit's extra DRC and density
rules left out, and no clock slew limit in the constraints.
