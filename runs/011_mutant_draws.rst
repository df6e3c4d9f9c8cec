Mutant draws 2 and 3
====================

The sign-off command's mutant check was run with two more draws
(``--seed 2`` and ``--seed 3``, ``--only lock,design,bench,mutants``) on
commit ``63ba977``, whose RTL is that of the freeze commit ``bf4b654``.
Both passed the bars, but left ten survivors between them. Each was read
against the RTL and the specification, and the bench got sharper cases
where a port can show the change.

Survivors and the tests that followed
-------------------------------------

.. list-table::
   :header-rows: 1

   * - draw, mutant
     - change
     - result
   * - 2, 24
     - ``u_nn.u_distance.winner_x[14]`` stuck at 0 in the running-minimum
       compare
     - caught by ``search`` after eleven bucket cases where a carry out of
       row bit 5 to 15 of the compare decides the winner (commit
       ``4986dd3``)
   * - 2, 28
     - bit 0 of the bucket constant inverted in the goal tree's occupied
       mark
     - caught by ``nearest`` after eight queries whose result changes when
       one root's occupied bit stays clear (commit ``a47b02b``)
   * - 3, 0
     - ``step_busy`` never set
     - caught by ``workload``, which now fails above the recorded
       ``validate_cycles`` of 552 (553 under the mutant, commit ``54d70a7``)
   * - 3, 100
     - ``fk_age >= 10`` stuck at 0, so the next connect step never overlaps
       the check
     - caught by ``workload`` the same way (570)
   * - 2, 18
     - ``u_fk.step[7]`` stuck at 0 in the schedule's case select
     - equivalent: a k-induction proof (SymbiYosys, depth 20) on a copy of
       the kinematics unit with free inputs showed ``step`` never above
       122, and a weakened bound of 120 failed at depth 139; the proof files
       are not committed
   * - 2, 97
     - ``launch`` stuck at 1 on the reload of the negated twist sine
     - judged equivalent, not proved: the twist sine register takes writes
       only outside a query (the interface's protection rules), and
       kinematics runs only inside one
   * - 3, 8
     - bit 8 of the sample inverted after a draw
     - judged equivalent, not proved: the flip applies in both draw cycles
       and cancels, and the sequencer reads the sample only once the draw
       is done
   * - 3, 25
     - bit 3 of ``step_node_base`` stuck at 1 when a connect insert ends
     - judged equivalent, not proved: the base is only ever 7 or 14, 14
       already has bit 3, and every step from base 7 sets the base in the
       cycle it starts
   * - 3, 30
     - register-file port 2 write enable stuck at 1
     - judged equivalent, not proved, and the least certain of these: the
       idle port rewrites one staging entry with the value it already holds,
       except in two short windows whose entries are rewritten before any
       read
   * - 3, 90
     - lane 3's product write enable stuck at 1 when the last product is
       valid
     - judged equivalent, not proved: the schedule clears lane 3's last bit
       before each barrier, and the next run writes every entry before it
       reads it

Figures
-------

Before and after the three bench commits (after: the bench of commit
``54d70a7``), from the same command lines. The default draw's second
control survivor of ``bf4b654``, the live hit term of the sequencer's
lost-check condition held at 0, changes only timing and is now caught by
the workload's bound.

.. list-table::
   :header-rows: 1

   * - draw
     - general, before
     - general, after
     - control, before
     - control, after
   * - default
     - 30 of 30
     - 30 of 30
     - 18 of 20
     - 19 of 20
   * - seed 2
     - 27 of 30
     - 29 of 30
     - 19 of 20
     - 19 of 20
   * - seed 3
     - 26 of 30
     - 27 of 30
     - 18 of 20
     - 19 of 20

With the default draw the bench passes 16 of 16 runs in 18.7 s (17.2 s
before), and coverage stays at 98.96% of lines and 97.74% of branches.
The generator reproduces every committed case file exactly.

Not done: the default draw's control survivor (the collision unit's done
flag set to its reset value, ``rrt_check.v`` line 158) was not analysed in
these runs, and the five equivalence judgements above rest on reading the
RTL, not on a proof. The new search cases aim at the distance unit's carry
rows through a copy of its compression tree in the generator, so a change
to that tree keeps them passing but may stop them reaching the carry.
