unit-benches-1: unit testbenches in the landing checks
======================================================

The five unit testbenches in ``tests/unit`` were written with the first RTL
of each unit, but no make target ran them, so nothing showed that they still
passed on the RTL of today. We added ``make unit``, which runs them in the
team's simulator in four states, and put it into the function half of
``make ci``. The tile bench runs twice, with ``ALU_PES`` at 3 and at 2, so
that the two-PE size of the RTL, which the specification allows, is built
and run at all. The kernel image is not run on two PEs, because it is
mapped for three only.

On the RTL of c08a45d all six runs pass, in 1.4 s together:

.. code-block:: text

   alu_pe_tb    cycles 31228, checks 31227 (6648 write-backs), ...  PASS
   sfu_tb       checked 2849068 cycles: 147873 DIV, 68380 SQRT, 37838 POLY, ...  PASS
   host_tb      121586 checks, 0 failed  host_tb PASSED
   stream_tb    input errors 6, collector errors 28, subcarriers fed 460  PASS
   tile_tb      ALU_PES=3: 49 result words matched, 994 passed, 0 failed
   tile_tb      ALU_PES=2: 49 result words matched, 994 passed, 0 failed

Faults seen to fail
-------------------

Each bench was run through its make target on a copy of ``rtl/`` with one
fault planted (``UNIT_RTL`` names the copy). Every run failed, and make
stopped with an error.

.. list-table::
   :header-rows: 1

   * - Fault
     - Target
     - First failure
   * - ``MACN`` subtracts the even terms instead of the odd ones
       (``alu_pe``)
     - ``unit-alu_pe``
     - ``FAIL: 175 errors``
   * - the divide takes a negative dividend without its magnitude
       (``sfu_divsqrt``)
     - ``unit-sfu``
     - ``FAIL: 301412 mismatches``
   * - an unlisted address no longer answers with ``pslverr``
       (``apb_regs``)
     - ``unit-host``
     - ``FAIL 1190215: unlisted read 0x038``
   * - the collector closes a row when either word has arrived
       (``collector``)
     - ``unit-stream``
     - ``FAIL: 2 errors``
   * - an eastbound lane passes when its pass bit is clear and holds when
       it is set (``tile_link``)
     - ``unit-tile-3``, ``unit-tile-2``
     - ``FAIL cycle 108: tile 1 result word ...``

The first fault tried for the host bench let an access complete on
``apb_psel`` and ``apb_pready`` without ``apb_penable``, and the bench
passed. That fault is not visible at the ports, because ``apb_pready``
rises only in the access phase, where a master that keeps to the protocol
holds ``apb_penable`` high. We replaced it with the ``pslverr`` fault above.
The planted copies and the script that made them were scratch files and
are not kept.
