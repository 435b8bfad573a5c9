Mutant survivors of the first draw
==================================

The first mutation run caught 23 of 30 mutants over all modules (the bar is
26) and 15 of 20 in control logic. The tool's own lines for the survivors:

::

   survivor 0 (all): rtl/mrtt_nco.sv:210: g_col[2].u_nco.increment_carry[15] stuck at 0
   survivor 4 (all): rtl/mrtt_first_path.sv:270: bit 7 of the value after 'end else if (state == SCAN) begin' stuck at 0, in the logic of u_first_path.peak
   survivor 9 (all): rtl/mrtt_re_bank.sv:10: u_ingest.bank_data[61] stuck at 0 at pin wd_in of u_re_bank_4.u_macro
   survivor 15 (all): rtl/mrtt_reset_sync.sv:17: u_ring_reset.rst_n_pin stuck at 1 in '!rst_n_pin', in the logic of u_cdc.u_core_flag_sync.rst
   survivor 18 (all): rtl/mrtt_results_ram.sv:10: u_result.ram_write_data[60] stuck at 1 at pin wd_in of u_results_ram.u_macro
   survivor 28 (all): rtl/mrtt_timeline.sv:145: u_timeline.slot_count[18] stuck at 0 in '{2'd0, slot_count[19:1]} - {1'b0, slot_count}'
   survivor 29 (all): rtl/mrtt_result.sv:406: bit 0 of a constant inverted in 'total[28] ? 24'h80_0000 : 24'h7f_ffff'

Every case used SLOT_COUNT 10240 (bit 18 always 0), similar zoom settings that
never carried into bit 15 of a lag increment, and first paths far enough from
the threshold that a small change of a lag power or of the peak left the
1/16-lag fraction unchanged. The cases gained four-row occasions with zoom
bases and steps that carry into bit 15, lag powers a few units apart around
the first path so that one unit moves the fraction, SLOT_COUNT 300000 and
1048575 with wrapping slot numbers, and both ends of the Rx-Tx clamp. The
bench gained nested resets of the two domains and commands held pending by
stopping the core clock.

=================  =========  ==========
Draw               Before     After
=================  =========  ==========
all (30)           23         26
control (20)       15         16
=================  =========  ==========

Four survivors remain. Two change only bits that no output reads (a
results-bank write bit above bit 55, and a bank enable held on in idle
cycles). The negative Rx-Tx clamp value cannot be reached, because every term
of the sum except the receive offset is positive and the offset itself is at
least -2^23. The fourth removes the ring reset from the synchronizer that
carries the core's in-reset flag into the ring domain; it shows only if the
core flag changes while the ring is in reset and the ring leaves reset before
the synchronizer settles, which the nested-reset runs do not hit.
