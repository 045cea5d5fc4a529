mutant-proofs-1: two surviving mutants proved equivalent after reset
=====================================================================

Three mutants survive the bench's mutant check: mutant 23 of the tile and
mutants 96 and 99 of the top. Mutant 96 (``core_ctrl``, the state after
START) costs START one more cycle while the configuration sender is busy,
which is visible at the ports, so we did not try to prove it. For the
other two our records argued that nothing changes at the ports in
functional mode. This run proves both arguments with the equivalence
checker, on the RTL of e9c3045.

Each mutant is a patch in ``tests/cases/mutants``, applied to a copy of
``rtl/``. The checker takes RTL only on its golden side, so the mutated RTL
is synthesized, and two proofs are run under the same conditions: the
netlist against the mutated RTL, and the netlist against the original RTL.
Together they make the original and mutated RTL equal. The make target
``mutant-proofs`` runs all of this and fails unless every proof gives the
exit that it expects. It also carries a mutant that must fail (the
accumulator of ``alu_pe`` without its reset), so that we see the check
tell a real difference apart.

Conditions
----------

Every proof starts from a reset held for 24 ``clk`` cycles, the
specification's minimum core reset, and then lets every input run free.
Registers are matched by the checker, not paired by name, and an x of the
golden side may take any value. The golden's cells are read coarsely, so
the proofs say nothing about the form of its control logic (glitches or
crossings), only about the values at the outputs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Design compared
     - Reset
     - Inputs held
   * - tile 23 (``alu_pe_e3_zero_reset``)
     - ``e3_zero`` loses its synchronous reset and takes
       ``e2_op == OP_SRA && e2_osh[4]`` also during reset
     - ``alu_pe`` with its context store, operand selects, readout and
       clock gates
     - ``rst`` high
     - none (``test_mode`` is free)
   * - top 99 (``in_wr_read_select_enable``)
     - ``read_select`` loads ``{read_bank, read_word[8]}`` in every cycle,
       not only on a read
     - ``in_wr`` and ``feeder`` joined as in ``phasmid_top``
       (``in_wr_feeder``, a test module beside the patches), with the four input
       SRAMs as boxes compared at their pins
     - ``rst`` and ``port_rst`` high together, then both free
     - ``test_mode`` = 0
   * - check (``alu_pe_accumulator_reset``)
     - ``accumulator`` has no reset
     - as for tile 23
     - ``rst`` high
     - none

``scan_en`` does not reach ``in_wr`` or ``feeder`` in the RTL, so the
second proof needs no constant for it. The SRAM boxes leave their read data
free in every cycle, so the proof holds whatever the macros return.
``in_wr`` alone is not equivalent, because its ``read_data`` output follows
the new select between reads. The feeder loads ``read_data`` only in the
cycle after a read, when both selects name the bank and half of that read.

Results
-------

``make mutant-proofs`` now runs in the landing checks beside the bench. Run
from the checkout, it printed one line for each mutant and took 1 min 40 s:

.. code-block:: text

   alu_pe_e3_zero_reset: exit 0, expected 0
   in_wr_read_select_enable: exit 0, expected 0
   alu_pe_accumulator_reset: exit 1, expected 1

.. list-table::
   :header-rows: 1

   * - Mutant
     - Netlist against mutated RTL
     - Netlist against original RTL
   * - tile 23
     - equivalent (exit 0), 1.8 s
     - equivalent (exit 0), 108 s
   * - top 99
     - equivalent (exit 0), 1.7 s
     - equivalent (exit 0), 16 s
   * - accumulator check
     - equivalent (exit 0), 2.2 s
     - not equivalent (exit 1), 11 s, first difference at ``wb_data[0]``

Times are the checker's wall time on 4 threads, with a budget of 840 s
each, from a first run of the same target.

Both surviving mutants are therefore equivalent under the conditions
above. Mutant 23 stays harmless because ``e2_op`` is cleared in the first
reset cycle, so ``e3_zero`` is 0 from the second one on. Mutant 99 only
changes which SRAM output is shown between reads, and nothing loads it
then.

What stays unproved
-------------------

The runs below were made by hand on the same designs, outside the target.

* Mutant 99 with ``test_mode`` free is not equivalent. The checker found a
  difference at ``feed_data[0]`` of the same group in 14 s. The feeder's
  clock gates open in test mode, so its staging registers load
  ``read_data`` in every cycle. This is what our bench records say, and
  test mode is not a functional mode.
* The same proof on all of ``phasmid_top``, with every other module as a
  box, both clocks listed and ``rst_n`` and ``presetn`` held for the
  reset, gave no answer (exit 2) in two runs. The checker found no
  relation between the registers before its budget ran out, after 552 s
  with synthesis stages as hints and after 443 s without. The group proof
  covers the top anyway. There the group's inputs come from modules whose
  outputs the proof leaves free, and ``rst_n`` held for 24 cycles keeps
  ``rst`` and ``port_rst`` high together for at least 24 cycles.
* Tile 23 with a reset of one cycle gave no answer (exit 2) in 273 s. We
  claim nothing for resets shorter than 24 cycles.
* Mutant 96 was not attempted. It stays a survivor, because the
  specification and the interface set no bound on the latency of START
  that a bench check could hold it to.
