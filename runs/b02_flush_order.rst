.. ---------------------------------------------------------------------------
.. b02_flush_order.rst : record rules and the flush behind a full ring
.. ---------------------------------------------------------------------------

==================================================
Run b02: record rules and frame order at the flush
==================================================

The top sends the first star without waiting for queued closures, which is
safe only while no CLOSURE record of a lane is brighter than that lane's
FRAME_MAX record of the same parity. A second hazard was that a class of the
next frame could be gathered between the FRAME_MAX record and the FRAME_END
record of the ending frame, and take its parity. Neither rule was checked.
Both are now checked in every run of both testbenches by a monitor bound to
each partition (specification, section 12.6), and the frame order at the flush
is derived in section 5.6.

The derivation found that the order during the flush does not rest on timing.
The seam keys unit starts no line-end step between the start and the end of
the flush, and the closures of the new frame are released only by those steps,
so none of them is closing before the FRAME_END record is written. No
assertion fired on any run, and the RTL is unchanged. The limit of the flush is
the two-line queue of the new frame instead, which the ``ring_full`` case
exceeds.

The runs below used the worktree's RTL and the partition's and top's
testbenches, built by ``scripts/bench_stripe.sh`` and
``scripts/bench_cases.sh``. The flush figures come from a probe bound to the
partition in a build-folder copy of the bench, which is not committed.

.. table:: Bench runs with the record rules

   ==========================================  =========  ===============
   Runs                                        Verdict    Simulation
   ==========================================  =========  ===============
   Top, twelve sign-off runs                   PASS       4 to 17 s each
   Top, ``sky`` and ``resets`` with seeds      PASS       14 s, 12 s
   Top, ``neighbour_abort``, ``flush_wait``    PASS       9 s, 9 s
   Top, ``full_frame``                         PASS       143 s
   Top, ``ring_full``                          PASS       9 s
   Partition, ``seams`` 0 and 3, ``workload``  PASS       1 to 2 s each
   Partition, ``full_frame`` 0 to 3            PASS       20 to 25 s each
   Partition, ``flush_wait`` 1                 PASS       2 s
   Partition, ``ring_full`` 1                  FAIL       1 s
   ==========================================  =========  ===============

Over the 15 top runs the monitor compared the sums of 111 lane frames with
their foreground weight, and left out 21 whose FRAME_END record carried an
error. The top drains the ring of stripe 1 at the divider's pace with the
other lanes idle, so ``ring_full`` stays within the limit there.

.. table:: Flush figures of the partition's testbench (cycles after the last pixel)

   ===================================  ==============  ==============
   Event                                ``flush_wait``  ``ring_full``
   ===================================  ==============  ==============
   Flush start                          32              32
   Ring at the flush start              27 of 128       101 of 128
   First pixel of frame 1               65              65
   First early closure of frame 1       1,261           1,761
   FRAME_MAX record pushed              2,639           10,063
   FRAME_END record written             2,737           10,161
   First gather of a frame 1 class      2,894           10,318
   ===================================  ==============  ==============

In ``ring_full`` the flush outlasts two lines of frame 1. The third line end
raises OVERFLOW at 3,273 cycles, and again on every line until the flush ends.
The closure unit counts these against frame 0 as well, so both FRAME_END
records carry the error and the run fails on 13 status pulses and 2 FRAME_END
errors. The records of both frames still matched the model.

.. code-block:: text

   MISMATCH ring_full stripe 1: status error pulse 0x8
   MISMATCH ring_full stripe 1: frame 0: FRAME_END reports an error
   MISMATCH ring_full stripe 1: frame 1: FRAME_END reports an error

``make record-rules-bad`` planted three faults in copies of the RTL. Each run
failed with the rule's message, as below.

.. code-block:: text

   max_swap      MISMATCH RECORD RULE frame maximum ... FRAME_MAX sum_i 390 of parity 0 below an earlier CLOSURE 5060
   max_parity    MISMATCH RECORD RULE frame parity ... record type 4 of parity 1 after that parity's FRAME_END and before its next frame
   early_release MISMATCH RECORD RULE frame parity ... records of parity 0 carry sum_i 113852, frame 0 has foreground weight 109792

The last one releases early closures while the seam keys unit holds the
flush. The four single pixels of frame 1 (1,000 to 1,030) are then gathered
with parity 0, and one of them becomes the FRAME_MAX record of frame 0.

Not checked: the monitor sees only the partition's ports, so a LINK or KEY_END
record with the wrong parity that leaves before the old FRAME_END record is
not found, and the sums of a frame with an error are not compared. The margin
before the flush start was measured at 32 cycles and not at the 128-cycle
timeout. The sign-off command's bench, gate and mutant steps were not run with
the monitor.
