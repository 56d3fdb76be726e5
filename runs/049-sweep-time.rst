.. ==========================================================================
.. 049-sweep-time.rst : sweep steps timed in the flush run
.. ==========================================================================

Run 049: the steps of a sweep, timed in simulation
==================================================

The specification gave 720 cycles for the steps of a sweep ahead of the
directory sweep. The figures below come from the flush run of the bench at
16 entries and revision 1, on the RTL of commit 2b4a29f, built in Verilator
into a scratch folder with a monitor of the flush engine's ``phase``
register added to a copy of the bench. The monitor, which is not part of the
bench, printed each change of phase with the cycles spent in the phase
before it::

   always @(posedge core_clk) begin
     probe_cycle <= probe_cycle + 1;
     if (dut.u_flush.phase != probe_phase) begin
       $display("PROBE cycle %0d phase %0d -> %0d after %0d cycles", ...);
       probe_phase <= dut.u_flush.phase;
       probe_since <= probe_cycle;
     end
   end

The first sweep of the run starts on an idle block, so its directory sweep
meets no other job. Its lines::

   PROBE cycle 4526 phase 0 -> 1 after 4524 cycles
   PROBE cycle 4590 phase 1 -> 2 after 64 cycles
   PROBE cycle 4599 phase 2 -> 3 after 9 cycles
   PROBE cycle 4663 phase 3 -> 4 after 64 cycles
   PROBE cycle 6327 phase 4 -> 5 after 1664 cycles
   PROBE cycle 6336 phase 5 -> 6 after 9 cycles
   PROBE cycle 18624 phase 6 -> 7 after 12288 cycles

The phases are given in the following table.

============== ====== ======
Step           Phase  Cycles
============== ====== ======
bump scan      1      64
drain          2      9
second marking 3      64
tag sweep      4      1,664
settle         5      9
directory      6      12,288
============== ====== ======

The steps ahead of the directory sweep take 1,810 cycles and the whole sweep
14,098. The tag sweep takes 3.25 cycles for each of its 512 steps, because
the set guard holds a step behind the one before it in the same set. The
later sweeps of the run meet traffic, and their directory sweeps took 12,291
to 12,315 cycles. The retire step is not part of the sweep time, since it
waits for marked miss entries. The specification, section 9.4, and the
interface, section 6.2 (LOGOUT row), take their figures from this run.
