Mutant baseline failed on the RTL as Yosys reads it
===================================================

The first mutant run (``signoff run --only mutants,coverage``) stopped before
drawing any mutant, because the workload failed with no mutant on:

::

    error run: with no mutant on, run test=workload of cardinal_rrt_tb does
    not pass on the RTL as Yosys reads it: BENCH FAIL, after: 103970.265 ns
    ERROR timeout after 104856 core cycles waiting for done_irq

The same RTL passed every run under Verilator. We wrote each module back out
through ``read_slang`` and ``proc``, swapped it into an integration harness one
module at a time, and compared path beats with the reference model.

* ``rrt_step``: the Yosys version updated only joint 0 of the Q copy. The
  copy was written as ``q_config[16*d_joint +: 16] <= ...`` inside the reset
  branch's ``else``.
* ``rrt_sequencer``: the occupied-vector bits (``occupied_goal[bucket] <=
  1'b1``) and the macro port decode (``node_ce[{tree, index[0]}] = 1'b1``)
  had the same kind of variable-index write.

Each was rewritten with constant indices: a loop over joints and buckets with
a compare in the condition, one-hot chip enables with shared address buses,
and generate blocks for the bucket merge and the path-stack packing. The
rewrite of the port decode first lost the root bucket word, which the
integration harness caught at once (the first extend search returned node 297
of a two-node tree), and was fixed before the commit.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - Yosys-read ``rrt_step`` in the harness
     - 16 of 31 beats, wrong
     - 31 of 31 beats match
   * - Yosys-read ``rrt_sequencer`` in the harness
     - hangs in the goal walk
     - 31 of 31 beats match
   * - mutant check
     - error before any mutant
     - pass, 4 survivors of 50

The four survivors (a schedule bit that only reaches lane 0's operation
field, a high bit of a square in the second distance lane, the register
port's ``scan_mode`` reset bypass, and one bit of one CORDIC cosine) are left
to better tests in the bench, not to changes in the design.
