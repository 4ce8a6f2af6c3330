Release 1.1 rebuilt with the generalized ECO stage
=================================================

Release 1.2 generalizes the scripts of the 1.1 ECO stage (flow/eco_cones.py, flow/eco_change.tcl,
flow/eco_picture.tcl and eco/eco.mk): a register-by-register comparison, registers kept with only their
changed pins connected again, new registers, and a name prefix per release. The 1.1 targets, folders and
configuration are unchanged, and the 1.1 stage takes the old paths of the scripts (named registers,
replaced flops, the prefix ``eco_``). To show that 1.1 is still what it was, its ECO stage was run again
with the new scripts on the 1.0 database.

Runs
----

Both runs used THREADS=4 and started from build/flow/final.odb of 1.0.

- Into a folder of its own, ``make /var/cache/marostica/check11/flow/final.def
  ECO_FLOW=/var/cache/marostica/check11/flow`` (change, repair round and finish in about five minutes),
  with the scripts as of the first generalization.
- In place, ``make build/eco/flow/final.def``, which make redid when flow/eco_cones.py changed, with the
  scripts as committed.

Each wrote the same cone list as the released build (build/eco/flow/cones.tcl, equal apart from its
first line) and the same log lines as runs/eco_1_1.rst:

::

    eco: 4 registers replaced, 0 kept, 0 created, 10 cone cells added
    eco: 12 cells of the old cones removed
    eco: 45 fill cells taken out beside the new cells
    eco: 0 router violations after detailed routing
    eco: func_ss setup WNS 66.3 ps, TNS 0.0 ps, hold WNS 12.3 ps, TNS 0.0 ps
    finish: 0 router violations, 0 antenna violations (the kit has no antenna rules)

The line that counts replaced cells now also counts kept and created registers; nothing else in the logs
changed.

Result
------

.. list-table::
   :header-rows: 1

   * - final DEF of 1.1
     - sha256
   * - as released (runs/release_1_1.rst)
     - 83cb6fc73671b68b6509f549258b53e8c3a2c051113ddeac60bf9102612e09f8
   * - rebuilt in check11
     - 83cb6fc73671b68b6509f549258b53e8c3a2c051113ddeac60bf9102612e09f8
   * - rebuilt in place
     - 83cb6fc73671b68b6509f549258b53e8c3a2c051113ddeac60bf9102612e09f8

The three runs above used the scripts before the ECO stage's later fixes (a multi-output cell kept
while one output is read, created registers joined to layout nets, one cut point per macro output bit).
The release run of 1.2 (release_1_2.rst), from a clean checkout of f9ae527 with those fixes, rebuilt 1.1
on the way with THREADS=8: its final DEF's sha256 was 83cb6fc73671b68b6509f549258b53e8c3a2c051113ddeac60bf9102612e09f8,
equal to the released one.
