.. ----------------------------------------------------------------------------
..  029_gating_1_4.rst : clock gating of release 1.4 and its first layouts
.. ----------------------------------------------------------------------------

=====================================================
Run 029: clock gating of release 1.4, first layouts
=====================================================

The RTL of release 1.4 gates ten idle register groups (Specification,
section 16.3). It was checked with the locked testbench, the proofs and the
sign-off command's function checks, its gates' load rates were measured in
the workload run (``make gate-rates``), and it was laid out from synthesis
in the build folder of the working tree, with 4 threads in placement and 8
in the later stages. Power is the sign-off command's ``--only power`` on
each final layout, typical corner, on the workload of 8,664 core cycles.

1  Tries
========

=====  =========  ==================================================  ==================================================
Try    Commit     Change                                              Result
=====  =========  ==================================================  ==================================================
A      before     Gated RTL; layout with the flow of release 1.3      setup +0.268, hold +0.083 ns; south macro lead
       43cbac1                                                        0.193 to 0.197 ns, under the 0.2 ns floor;
                                                                      29.68 mW
B      before     Two delay stages sized for the macro lead           leads 0.226 to 0.233 and 0.252 to 0.256 ns;
       b7ac497                                                        setup +0.265 ns
C      43cbac1    Descriptor queue entries and event counters         mutants 26 of 30 before, 28 of 30 and 20 of 20
                  as registers of their own in each gated block       after
D      b7ac497    Reset trees of run 030 in placement                 setup +0.310, hold +0.083 ns; leads 0.240 to
                                                                      0.244 and 0.252 ns; 29.03 mW
E      08fad7c    ECO stage routes lowered trunks again               trunk report passes; setup +0.310, hold
                                                                      +0.085 ns
=====  =========  ==================================================  ==================================================

Tries A and B were made with the working tree ahead of the commit named,
which holds what they ran.

2  Causes and fixes
===================

**Macro clock lead.** The ECO stage set the lead of each data-store branch
by the size of its last delay stage. With the new clock tree the four sizes
gave 0.333, 0.301, 0.199 and 0.110 ns on the south branch, and the stage
took the 0.199 ns step, which routing moved to 0.193 ns, under the window of
0.2 to 0.3 ns that the clock report checks. The stage now tries the sizes
of the last two delay stages together, 16 pairs, and lands within 0.01 ns
of the 0.25 ns aim.

**Mutants.** The first function check of the gated RTL (``make ci``) caught
26 of 30 mutants, one over the bar, and noted that survivors were not tried
for equivalence, because its prover met a memory cell it cannot model:

.. code-block:: text

   Line 181223: Cannot find the model for subcircuit $mem_v2.

The descriptor queue, an unpacked array, was written from two always
blocks on two gated clocks, one an entry, and synthesis for the prover
kept it as a memory with two write clocks. Each entry, and each event
counter, now is a register of its own inside its gated block, assigned to
the array. The check then caught 28 of 30 mutants, 1 more proved
equivalent, and 20 of 20 control mutants; the two survivors are those of
release 1.3 (reset synchronizer stage 1 and the free-entry count, which the
bench does not reset).

**Lowered trunks.** The first whole sign-off attempt on try D stopped at
the trunk report: the router had taken two gated trunks of the exchange
entries (``clknet_0__00663_`` and ``clknet_0__00664_``) down to Metal3 and
Metal2 for 1.5 to 6.0 um near (750, 1370), away from any pin, in the spot
where 40 gated trunks of the exchange entries meet (run 024). The ECO stage
now treats such a wire like a taper and routes the net and the trunks
within 15 um again first. In a copy of the routed database it took 2 nets
and 39 near them, the next round found none, and the trunk report passed.
That attempt was also stopped because a stage rerun during it had left its
GDS older than its DEF; it counts for nothing.

3  Load rates
=============

``make gate-rates`` counted the enabled cycles of every gate in the
workload run of the testbench. The new groups gave the rates below (mean
over the gates of a group).

==============================================  =====  =========  =========
Gate                                            Gates  Registers  Enabled %
==============================================  =====  =========  =========
``u_host.u_owner.g_group[*].u_gate``            32     512        4.03
``u_host.u_sender.g_queue[*].u_gate``           2      246        1.83
``u_host.u_sender.u_data_gate``                 1      64         29.23
``u_apb.u_core.g_counter[*].u_gate``            9      144        0.82
``u_apb.u_core.u_read_gate``                    1      32         0.17
``u_xchg.u_state_gate``                         1      336        12.42
``u_seq.u_dsc_gate``                            1      122        7.33
``u_seq.u_wdata_gate``                          1      64         3.80
``u_bufmgr.g_port[*].u_grant_gate``             2      64         2.93
``u_bufmgr.g_port[*].u_end_gate``               2      44         1.87
==============================================  =====  =========  =========

4  Power
========

The power by group on the first layouts is given below against release
1.3.

=====================  ===========  ==========  ==========
Group (mW)             1.3 (027)    Try A       Try D
=====================  ===========  ==========  ==========
Registers              22.45        15.14       15.12
Clock network          9.02         8.20        7.60
Other logic            3.71         3.69        3.66
Macros                 2.66         2.66        2.66
Total                  37.83        29.68       29.03
=====================  ===========  ==========  ==========

Try A's figure was taken while its build folder was being remade, so it is
an estimate; try D's is that of a stable layout. The release run gives the
figures by unit (run 034).

5  Not checked here
===================

The whole sign-off command, the own checks and the metal-only trial were
run on the layout of try E in runs 031 to 034, not here.
