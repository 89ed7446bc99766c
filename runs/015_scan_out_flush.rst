Run 015: scan_out after a flush of the chains
=============================================

A one-line fault, ``assign scan_out = 9'd1`` in place of ``9'd0`` in
``rtl/vlu.sv``, passed every run of the bench, since no run judged
``scan_out``. The ``vclk_reset`` run now starts with a flush of the scan
chains inside the reset that opens it: ``scan_en`` high and ``scan_in`` all
ones for 2,048 ``vclk`` and 256 ``cfgclk`` edges, after which every
``scan_out`` must read low at four falling ``vclk`` edges. The RTL ties
``scan_out`` low. In the stitched netlist every scan stage inverts and every
chain has an odd length (1,795 and 75 flip-flops), so the ones come out as
zeros. The check therefore holds for the RTL and for every netlist that the
sign-off command's gate-level runs simulate. No RTL was changed.

Bench on the RTL
----------------

Verilator runs of ``tb/vlu_tb.sv`` on copies of the RTL, as built by the
sign-off command's bench:

.. code-block:: text

   RTL as committed, +test=vclk_reset    BENCH PASS
   scan_out = 9'd1,  +test=vclk_reset    BENCH FAIL cycle 2049: scan_out reads 000000001 after a flush of ones, expected all low
   scan_out = 9'd1,  +test=fields        BENCH PASS (no other run judges scan_out)

``make function`` at commit 5423fb1 (sign-off command, ``--only
lock,design,bench,mutants,coverage``): bench 16 of 16, coverage 100% of 443
lines and 183 branches, mutants 30 of 30 over all modules and 18 of 20 in
control logic (one equivalent, survivors 94 and 109). Mutant 26
(``gathered_write_first`` stuck at 1 in ``u_pipe1``), a survivor in run
014, now fails ``vclk_reset`` at ``both ports write register 18``: the
flush calls the bench's input drive 2,048 more times before the run's
traffic, which moves the random stream. No directed test aims at it.

Bench on the placed netlist
---------------------------

Before the sign-off run, the ``vclk_reset`` run was built in Verilator on
the netlist of this run's placed database (chains stitched; port nets named
as the fix stage names them; the kit's cell models as
``scripts/cell_models.sh`` makes them). It passed from zeros (371 s) and
from one random start (``+verilator+rand+reset+2 +verilator+seed+7``,
293 s). This probe's script is not in the tree.

Rebuild and sign-off
--------------------

The block was rebuilt from a clean clone of commit c625414 into an empty
build folder on this machine, by ``make -k gds base-views eco eco-views``
on 8 pinned threads (wall time 4 h 22 min, peak 35.4 GB, exit 0). Its flow
figures equal run 014's: setup +24.8 ps and hold +7.1 ps after the fix
stage (``fix: hold14437 HB4xp67_ASAP7_75t_L to HB4xp67_ASAP7_75t_SL``,
``fix: nothing to route``), detailed route to 0 violations, and ECO round 1
with 27 threshold-voltage swaps and 0 resized, added or moved. Every
hand-off SDC check and the pin-order check passed.

The clone was then moved to commit 5423fb1, which changes only the bench
and documents, and ``make signoff-base SIGNOFF_FLAGS=--record`` ran the
sign-off command on the base with the new bench, with the lock beside the
clone:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed

.. code-block:: text

   SIGNOFF PASS vlu-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks of ``make signoff-base`` that follow the command were still
running at the stop and are not reported here.

Not run
-------

The 850 MHz configuration's sign-off was not run with the new bench, for
lack of time before the stop; its database is the same as run 014's in
every flow figure. No ``signoff run --release`` was made.
