First full sign-off of the routed block
======================================

This run built the block from a clean clone of commit ``3a3eaa2`` through
synthesis, placement, the clock tree, global and detailed routing, fill and
GDS, and then ran ``make signoff`` at commit ``96cd5ea``, whose flow inputs
differ from ``3a3eaa2`` only by a guarded block in the common SDC that the
timing views use. The stage results were touched in their order after the
checkout, so that make kept them. The RTL is the one of ``22e1014`` to
``96cd5ea`` (``validate_cycles`` 604).

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - elapsed (threads)
   * - synthesis to placement
     - 100,712 cells after synthesis, 96,743 placed with 10,973 scan flops;
       core 221.400 x 177.120 um at 52.00%; placed setup +2.2 ps
     - 23 min (4)
   * - clock tree
     - clk_core insertion 319 / 377 / 411 ps at SS, skew 92 ps (63 ps at
       FF); SRAM clocks 21 to 42 ps ahead of the register mean at FF, worst
       macro input hold +19.4 ps before repair; 8,249 hold buffers on scan
       inputs, setup +0.6 ps in the flow's view
     - 15 min (4)
   * - global route
     - 0 overflow; M2 44%, M3 35%, M4 27%, M5 9%, M6 17% of the adjusted
       capacity; 538 more hold buffers, setup +0.04 ps
     - 25 min (4)
   * - detailed route
     - 30,710, 4,271, 3,071, 82, 10 and then 0 violations; 618,619 um of
       wire, 1,105,559 vias; peak 34.7 GB
     - 1 h 59 min (8)
   * - fill, final report, GDS
     -
     - 6 min (8)

The global-route layer adjustments (0.45 on M2, 0.35 on M3, 0.25 on M4 and
0.15 above) moved about a fifth of the M2 wire to M4 to M6 against the
trial of runs/004, and the first detailed-routing pass left 30,710
violations instead of 37,873.

Sign-off
--------

``signoff run signoff/cardinal_rrt.toml -D variant=base`` took 40 minutes on
eight threads::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 17 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[0], reg_addr[1], task_data[113], ...
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 51 pins over; worst u_regfile/_24466_/A2 0.3535 ns (at most 0.32)
    FAIL  slack        33 of 36 items passed
            fail setup/func/SS: -0.009453 ns (at least 0), u_sequencer/nn_tree$_SDFFE_PP0P_/QN to u_tree_start_hash/u_macro/ce_in; 2 of 22760 endpoints miss
            fail hold/func/FF: -0.000928 ns (at least 0), scan_in[4] to u_regport/read_hold[15]$_DFFE_PP_/SI; 1 of 22752 endpoints miss
    FAIL  rtl          4 of 6 items passed
            fail registers: 2 of 11216 registers' next states differ from the RTL: u_regport.reg_ack, u_regport.request_level
            note: 3 registers of the final netlist have no partner: u_regport._1021_, u_regport._1022_, u_regport._1023_
    ERROR record       runs/signoff.csv has no row for cardinal_rrt
    SIGNOFF FAIL cardinal_rrt (not signed off): 23 passed; failed: rtl, structure, slack, electrical, record; open: goals

Passed: lock, design, bench, coverage (98.2% lines, 97.6% branches),
mutants, gatesim, size, equiv, crossings, placement, macros, grid, routing
(0 markers), power, ir, drc, lvs, corners, parasitics, clocks, sdc,
constrained, exceptions. The goal ``bench_validate_cycles`` (604) is open.

.. list-table::
   :header-rows: 1

   * - class
     - result
     - cause
     - fix
   * - setup
     - -9.5 ps at SS, 2 endpoints (search tree select to the hash macros'
       chip enables)
     - the macros' pins are far from the sequencer
     - ECO on the routed database
   * - hold
     - -0.9 ps at FF, 1 endpoint (scan_in[4] into the first flop of chain 4)
     - the flow's two-corner session reads hold about 8 ps more optimistic
       than sign-off (+6.8 ps on the same pin)
     - ECO with a 15 ps hold margin
   * - slew
     - 51 pins over 320 ps at SS, on two register-file nets (354 ps worst)
     - extracted load above the flow's estimate
     - ECO repair_design
   * - capacitance, DRC, LVS, routing, IR
     - clean; IR drop 1.20% on VDD and 1.03% on VSS
     -
     -
   * - unread inputs
     - 17 bits that the interface ignores
     - not listed
     - listed with the interface's reason
   * - RTL comparison
     - reg_ack and request_level unmatched
     - synthesis recodes the port's state machine into three new registers
     - listed as recoded; compared over random runs
   * - antenna
     - not applicable, the kit has no antenna rules
     -
     -

Other figures of the run: 66.2 mW at TT on the workload (38.5 mW of it the
SRAMs' stated power), clock skew 91 ps, port skew 37.5 ps, clock-pin slew
31.7 ps, utilisation 54.6% after routing. The DRC deck ran on 88 of the die's
437 windows, as the sign-off command samples them.
