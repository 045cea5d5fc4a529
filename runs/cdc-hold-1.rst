cdc-hold-1: held command of the crossing across a second APB reset
===================================================================

Before d0c2352 the APB reset cleared the crossing's held command
(``p_hold_write``, ``p_hold_addr``, ``p_hold_data``) in the same ``pclk``
edge in which it dropped the request. The core side samples the request
through two flops, so for up to two ``clk`` edges after the drop it can
still see the request high and copy the held bits. That happens when the
core has just finished an earlier command. We reach it in the host unit
testbench like this:

1. START is written while the array is stopping, and the core holds it
   until the array has stopped.
2. An APB reset of minimum length drops the request. The core keeps the
   START and marks it dropped.
3. A ``CFG_HI`` write (word 0x7123456789ABCDEF) raises a new request while
   the core is still busy.
4. A second APB reset drops that request just as the START completes.

In zero-delay simulation the core then took a command of all zeros. In
silicon it could have been any mix of the old command and zero, because the
bits were changing inside the ``clk`` cycle before the copy. Since d0c2352
the held registers have no reset and load only in the edge that raises the
request, so the core copies the ``CFG_HI`` exactly as it was requested.

Test
----

``host_tb`` now watches every command that the core takes (``cmd_valid``
rising). The command must equal the one the APB side presented when the
access started, and the held bits must not have changed in the ``clk``
cycle before the copy. The second check fails on a copy of changing bits
even where they happen to form a legal command.

The new directed test runs the sequence above with ``pclk`` held steady.
The test measures the number of ``clk`` cycles from ``array_idle`` to the
end of the START once (25). Then, in each of 40 steps, it shifts the phase
of ``pclk`` so that the edge that drops the request lags the edge that ends
the START by a chosen time, from -2.315 ns to +3.418 ns in 147 ps steps. A
check confirms that every step hit its planned lag to the picosecond.
Steps with a lag between -1 and +1 ``clk`` cycles make the core copy after
the drop. The test fails if none does.

Results
-------

Both runs use ``make unit-host`` with seed 1. For the run before the mend,
``UNIT_RTL`` named a copy of ``rtl/`` in which ``cmd_cdc.sv`` came from
becdb6c.

.. list-table::
   :header-rows: 1

   * - RTL
     - Copies after the drop
     - Wrong command
     - Bits changing in the cycle before
     - Result
   * - before the mend
     - 16 of 40 steps
     - 16 (all zeros)
     - 8 (lag between 0 and +1 cycle)
     - 144670 checks, 24 failed
   * - d0c2352
     - 16 of 40 steps
     - 0
     - 0
     - 144670 checks, 0 failed

Lines from the run before the mend:

.. code-block:: text

   FAIL 129458784: core took write 0 address 000 data 0000000000000000, which was not requested
   FAIL 133861728: held command changed 1139 ps before the core took it
   FATAL: tests/unit/host_tb.sv:1260: host_tb FAILED

We also ran the bench before the mend with the value check switched off in
a scratch copy. The stability check alone then failed in the same 8 steps.
Seeds 2 to 7 gave the same counts on both RTLs. ``make unit`` passes in
full on d0c2352, and ``make reset-sim`` passes too.

Not covered
-----------

The held registers also load in the ``WAIT_LOW`` state, where a request
waits for the previous acknowledge to fall. No host bench test reaches that
state (0 of 1215 raises of the request). With ``pclk`` at 10 ns and ``clk``
at 1.176 ns the acknowledge has always fallen before the next access
starts. The load there takes the APB address and data of an access that is
still open, which an APB master must hold until ``apb_pready``.
