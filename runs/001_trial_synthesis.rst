001 Trial synthesis and placement
=================================

The first synthesis of the whole RTL (QUEUE_DEPTH 8) through the project's
stages to a trial global route, run with ``make groute NUM_CORES=8`` in a
scratch build folder. It set the queue depth and the planned size.

Synthesis gave 76,495 cells and 15,031 flip-flops, against the plan's
43,000 cells and 11,800 flip-flops:

.. code-block:: text

       76495 1.26E+04 cells
       15027 4.38E+03   DFFHQNx1_ASAP7_75t_L
          71   19.668   ICGx2_ASAP7_75t_SL
        6789  494.918   BUFx2_ASAP7_75t_L

The 6,789 buffers are removed before placement. The two unpack pipes hold
about 45,000 of the cells: the gather alone is about 4,500 cells a pipe
after it was rebuilt as a one-hot mux over distinct source bytes (the first
version, indexing all 32 patterns for every byte, was 8,569). The extra
flip-flops are the pipes' input and stage registers, the window masks carried
with the data, the spill registers and the line and skid registers of the
tracker.

After placement (74,909 cells without taps, 80,124 instances with them) the
worst setup slack was +7.2 ps. The worst path ran from the descriptor
buffer's macro select register through the 46-bit descriptor mux into the
tracker's per-line write plan (23 stages). Global routing had no overflow:

.. code-block:: text

   M2 43.10%  M3 41.33%  M4 29.43%  M5 10.91%  M6 20.96%  M7 0.94%  Total 26.33%, overflow 0
   [INFO GRT-0018] Total wirelength: 812572 um
   worst slack max -34.9

Decision: the count is far above the plan, so the queue takes the smallest
depth that the requirements accept (4, run 002), and the planned size in the
specification is corrected to the measured count rather than cutting or
padding function.
