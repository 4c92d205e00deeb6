.. ---------------------------------------------------------------------------
.. b01_full_frame.rst : bench run of two full-size frames
.. ---------------------------------------------------------------------------

==============================================
Run b01: two full-size frames on the RTL
==============================================

The case ``full_frame`` sends two frames of 4096 lines (``FRAME_ROWS`` 32) at
the nominal line blanking. At 115 MHz and 25 frames/s a frame has
4,600,000 cycles, so a line of 4096 takes 1,123 cycles, of which 1,024 carry
pixels and 99 are blanking. The sky rises by 20 DN per tile row, more than a
16 DN bin at ``BIN_SHIFT`` 4, so each of the 32 tile rows gets its own median.
Each of the 1,024 tiles holds one star and each seam eight. ``OFFSET`` 400 over
``BG_INIT`` 450 keeps the sky of frame 0 below the threshold, and frame 1 is
thresholded against the medians of frame 0. The scene and its expected results
come from the model like every other case and total 140 kB, so they are
committed in the cases folder.

The case runs in ``make bench-cases`` on two testbenches. The top's testbench
compares both lists (256 of 960 and 1,048 regions) and the registers. The
partition's testbench runs each stripe alone and compares every record and
median of both frames with the model, so the sums of all 1,024 tile stars of
frame 1 check the background and threshold of every tile.

Both testbenches ran on the RTL of commit daa7fab in ``make bench-cases``, from
a copy of the checkout without a build folder, and gave the results below. The
model figures are those of ``make_cases.py full_frame`` alone.

.. table:: Results of the full-size case

   ==================================  ======================  ====================
   Item                                Value                   Testbench
   ==================================  ======================  ====================
   Verdict                             PASS                    top
   Pixel cycles simulated              9,217,189               top
   Pixels per cycle                    4.084                   top
   First star after the last pixel     128 cycles              top
   Simulation time                     155 s                   top
   Verdict, stripes 0 to 3             PASS                    partition
   Records and medians compared        2 frames, 512 medians   partition, per stripe
   Simulation time per stripe          21 to 28 s              partition
   Model time and memory               5.2 s, 0.9 GB           model
   ==================================  ======================  ====================

The simulator reports the following for the top's run.

.. code-block:: text

   FIGURE pixels_per_cycle 4.084
   FIGURE first_star_cycles 128
   2 lists checked over 9217189 pixel cycles
   BENCH PASS

Not checked: the medians of frame 1 are compared only in the partition's
testbench, since the top has no port for them, and the neighbour bits that the
partition's testbench gives each stripe come from the model rather than from
the neighbouring partitions. The stripe start delays of the scene (0, 7, 14
and 21 cycles) apply only on the top's testbench. The stream is read with
ready held high, so this run does not stall the list.
