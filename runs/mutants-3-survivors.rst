Mutant survivors after the mid-span register
============================================

The mid-span register on the bank write bus changed the netlist, so the
mutation check drew a new set of mutants. On the first run of that draw the
bench caught 27 of 30 over all modules and 16 of 20 in control logic. Two
checks were then added to the bench:

- ``one_trp`` gained an occasion whose REs lie only on subcarriers 0 to 2,
  with a lag phase step of a third of a turn, so each row's first path falls on
  one lag column. A PE whose arithmetic clock opens only on its sum stage loses
  the first REs of its pass and moves the first path by a column.
- ``reset_core`` and ``reset_ring`` now also reset each domain in test mode,
  where the reset pins bypass their synchronizers: one clock edge after the
  pin falls, tev_ready and ring_out_valid must be 0, and the registers read
  back their defaults afterwards.

With them the draw gives 28 of 30 and 17 of 20. Survivor 15 of this draw is the
test-mode bypass arm of the ring reset synchronizer, not the ring-reset race
that runs/mutants-1-survivors.rst describes for the earlier draw.

::

   survivor 18 (all): rtl/mrtt_results_ram.sv:10: u_result.ram_write_data[60] stuck at 1 at pin wd_in of u_results_ram.u_macro
   survivor 30 (all): rtl/mrtt_result.sv:406: bit 0 of a constant inverted in 'total[28] ? 24'h80_0000 : 24'h7f_ffff'
   survivor 93 (control): rtl/mrtt_ring_cdc.sv:53: u_cdc.core_rst_pin stuck at 0 in 'core_rst_pin || core_flag'
   survivor 95 (control): rtl/mrtt_first_path.sv:255: u_first_path.fetch stuck at 1 as the condition of 'if (fetch) begin'
   survivor 96 (control): rtl/mrtt_result.sv:321: u_result.fp_ready stuck at 1 in 'fp_valid && fp_ready'

Survivors 18 and 30 are the unread results-bank bit and the unreachable
negative Rx-Tx clamp of the earlier record. Each of the other three was applied
by hand to a copy of the RTL and run through all ten bench runs with a monitor
that hashed every output port on every clock edge; the hashes equal those of
the unchanged RTL in every run.

- 93 starts the core reset one cycle later. core_rst_next is unchanged, so the
  stream, timing-event and report ports still close on the same edge, and the
  status toggle that the late cycle can send is blocked because the in-reset
  flag rises first. Ten functional-mode reset entries were seen.
- 95 reloads the lag power register on every cycle of the first-path search.
  The profile bank's output changes only after an enabled read, so the reload
  takes the same word (no mismatch over 15,039 uses).
- 96 assumes the accumulator always takes the first-path result. It never
  stalls: an occasion has at most four rows, and accumulation starts after the
  first-path unit is done and ends before the sequencer accepts the next
  START. No cycle with the result offered and not taken was seen.

These three are not proved equivalent, and they stay listed as survivors.
