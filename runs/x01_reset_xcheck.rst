.. ---------------------------------------------------------------------------
.. x01_reset_xcheck.rst : four-state check of control outputs after reset
.. ---------------------------------------------------------------------------

=============================================
Run x01: four-state reset check of the top
=============================================

The check (``make xcheck``) simulates ``sce_top`` in four states with both
resets asserted for 200 ns, releases them, waits 64 pixel cycles and then
requires ``star_valid_out``, ``star_last_out``, ``apb_pready_out``,
``apb_pslverr_out`` and ``irq_out`` to be known, and ``apb_prdata_out`` to be
known after one read of the identification register. It passes only on the
bench's own ``XCHECK PASS`` line and a zero exit.

It was seen to fail once on a bad input: a copy of the RTL whose interrupt flop
holds its value instead of loading the masked status, and resets to an unknown
value.

.. code-block:: text

   ERROR: tb/sce_top_xcheck_tb.sv:87: irq_out is unknown after reset: ...x
   XCHECK FAIL

.. table:: Results

   ==========================  ==========  ===========
   Input                       Verdict     Exit code
   ==========================  ==========  ===========
   RTL of commit a9067f6       PASS        0
   interrupt flop held at X    FAIL        1
   ==========================  ==========  ===========

Not covered: outputs other than those listed (the star data and scan outputs
may be unknown while their valid is low), and any state after a reset of one
domain alone, which the bench's ``resets`` run checks in two states.
