Run r21 revisions: function-level sign-off of revisions B and C
===============================================================

Revisions B and C were built from RTL commit 283242b with the patches in
``eco/`` of the same commit (``make eco-rb-synth`` and ``make eco-rc-synth``,
3 min 53 s and 3 min 17 s at a 1.67 GB peak). Each revision's sign-off then
ran the checks that need only its sources and its synthesized netlist, at
four threads:

.. code-block:: none

   signoff run signoff/evm_slice_rb.toml --only lock,design,bench,coverage,mutants,size -j 4
   signoff run signoff/evm_slice_rc.toml --only lock,design,bench,coverage,mutants,size -j 4

Both runs end in ``SIGNOFF PARTIAL``, with every check that ran passed. No
patch or test of either revision was changed.

Checks
------

========== ======================================= =======================================
Check      Revision B (``evm_slice-rb``)           Revision C (``evm_slice-rc``)
========== ======================================= =======================================
lock       pass, 1 of 1                            pass, 1 of 1
design     pass, 14 of 14                          pass, 14 of 14
size       pass, 111,514 logic cells of 150,000    pass, 111,021 logic cells of 150,000
           (111,739 in all, 16,434 registers)      (111,246 in all, 16,444 registers)
bench      pass, 12 runs, 5,767 symbol cycles      pass, 12 runs, 5,767 symbol cycles
coverage   pass, lines 99.52% (3,082 of 3,097),    pass, lines 99.52% (3,092 of 3,107),
           branches 98.15% (1,113 of 1,134)        branches 98.24% (1,117 of 1,137)
mutants    pass, 27 of 30 over all modules,        pass, 27 of 30 over all modules,
           15 of 20 in control logic               15 of 20 in control logic
Run time   9 min 24 s                              10 min 22 s
========== ======================================= =======================================

The extra runs of the top-level bench passed in both revisions in the
coverage and mutant runs: the six directed runs of revision A's
configuration, and in revision C also ``+test=case +case=pi2_bpsk`` and
``+test=back_to_back +case=mode_change``. By the top-level bench alone,
without these, coverage is 99.5% of lines and 98.1% of branches in B, 99.4%
and 98.0% in C, and the mutant draws stay at 26 of 30 and 15 of 20.

The size check counts the whole design, so it does not resolve an ECO of this
size: revision C maps to 493 fewer cells than B, with exactly the ten mode-bit
flops more. The plan's estimates per changed module still stand, because no
RTL was changed here.

Unit testbenches of the copies
------------------------------

``make eco-rb-units`` and ``make eco-rc-units`` build a revision's copy and run
``scripts/eco_units.sh`` on it, which runs the five unit benches inside the
copy and fails if any fails. ``scripts/check.sh`` runs both after revision A's
reset simulation, and now expects 19 steps. Times are wall clock with the
copies' bench folders removed first, and beside other tasks' jobs:

=================== ========== ==========
Bench               B (s)      C (s)
=================== ========== ==========
``front_a``         27         28
``front_b``         19         19
``back_end``        13         14
``idft``            19         19
``reset_4state``    11         10
Step, with the copy 89         90
=================== ========== ==========

The benches reuse their Verilator builds, so a second run in the same copy
took 46 s for B. The whole test command was not run with the two new steps.

To see the step fail, ``make eco-rb-units`` ran in an export of the branch
with a third patch in ``eco/rb`` that reverts ``rtl.patch``, so that the copy
holds revision A's rounding under revision B's tests. It exited with an error
after 92 s, and only the IDFT bench failed:

.. code-block:: none

   FAIL idft 21 s, log in build/evm_slice_rb/src/build/units/idft.log
   clean QPSK M 3240: EVM 0.0392%, mean error 0.345 0.367 LSB; model half_even 0.0343% -0.018 -0.037, other rounding 0.0392% 0.345 0.367
   FAIL: clean QPSK M 3240: figure 0 is 8340, the model rounding half_even gives 6411
   FAIL idft: 30940 errors in 24 symbols
   build/evm_slice_rb/src: failed idft
   make: *** [flow/flow.mk:278: eco-rb-units] Error 1

Not checked
-----------

``equiv``, ``structure`` and ``crossings`` read the final netlist, which
sign-off writes from the routed database. A run of the three on revision B
failed at once with ``files.odb: there is no file
build/evm_slice_rb/6_final.odb``, so they were left out, as were gate
simulation, ``rtl``, ``frozen``, the goal ``eco_cells`` and every layout,
timing and deck check. All wait for the physical ECO.

The mutant draw of revision C placed no mutant in its new logic (the
pi/2-BPSK decision, ``MODE`` and the copies of the mode bit), so the bars say
nothing about how well the new runs catch faults there. The eight survivors
are the same in both revisions and lie in logic that neither patch touches:
``dmrs_gen`` (reset value of ``outstanding``), the reset of a ``chest`` clock
gate, ``idft_unload`` (``read_valid``), ``evm`` (``sr_tag`` capture),
``idft_sequencer`` (``usize``), ``seq`` (``ctx_carrier_rb``),
``emis_acc_store`` (``busy``) and ``cfo`` (``norm_take``). In revision B's
step only the IDFT bench checks the rounding. The reset simulation builds the
changed ``idft_round`` but looks only for unknown values after reset, and the
other three benches do not build it.
