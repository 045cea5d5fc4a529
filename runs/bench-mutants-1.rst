bench-mutants-1: first sign-off run of the function checks
============================================================

We ran ``signoff run signoff/phasmid_top.toml --only
lock,design,bench,coverage,mutants -j 8`` at commit f851d59, the first
commit at which all twelve bench runs pass on the RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - bench
     - pass, 16 of 16 items, 39 s
     - ``bench_cycles_per_subcarrier`` 32 (kernel front end)
   * - coverage
     - pass
     - lines 96.4%, branches 95.9%
   * - mutants, all
     - fail
     - 21 of 30 caught (70%, limit 85%)
   * - mutants, control
     - fail
     - 12 of 20 caught (60%, limit 70%)

The mutant check took 720 s. Seventeen of the twenty survivors sit in
units that the bench drives in only some tiles: the coefficient registers,
context store, divide unit and polynomial pipeline of the SFUs in tiles 2,
3 and 5, result staging in tile 0, a context half select in tile 6, and
the reset value of ``tag_slot`` in tile 7. The others are a START state in
``core_ctrl``, the input buffer's read select, and the SRAM chip enable that
test mode holds low. Sample lines::

  survivor 98 (control): rtl/sfu_divsqrt.sv:50: u_tile5.u_sfu.u_divsqrt.busy stuck at 0
  survivor 105 (control): rtl/tile_result.sv:43: u_tile0.u_result.stage_word stuck at 1

The fix is in the bench: every tile's SFU and result staging, reset values
that a program right after reset can see, and the divide unit's busy drop,
checked against the model. Until it lands, both mutant items stand in
``signoff/pending``.
