`verilator_config

// SPECIFYIGN, BLKSEQ and UNDRIVEN in the kit's own cell model, used as supplied
lint_off -rule SPECIFYIGN -file "*/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint_off -rule BLKSEQ -file "*/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint_off -rule UNDRIVEN -file "*/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

// TIMESCALEMOD: the RTL and SRAM models leave the timescale to the testbench, and only the kit's cell file sets one
lint_off -rule TIMESCALEMOD -file "*rtl/*.sv" -lines 1
lint_off -rule TIMESCALEMOD -file "*models/fakeram*.sv" -lines 1

// UNUSEDSIGNAL
// the kit's own cell model, used as supplied
lint_off -rule UNUSEDSIGNAL -file "*/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

// bit 32 of 2r - d is zero whenever the difference is kept, because the remainder stays below the divisor
lint_off -rule UNUSEDSIGNAL -file "*rtl/mrtt_first_path.sv" -match "Bits of signal are not used: 'difference'[32]*"

// the fourth quotient bit goes to the result straight from the last subtraction
lint_off -rule UNUSEDSIGNAL -file "*rtl/mrtt_first_path.sv" -match "Bits of signal are not used: 'quotient'[3]*"

// configuration fields read by other units
lint_off -rule UNUSEDSIGNAL -file "*rtl/mrtt_ingest.sv" -match "Bits of signal are not used: 'cfg'[269:246,237:88]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/mrtt_result.sv" -match "Bits of signal are not used: 'cfg'[285:174,87:0]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/mrtt_sequencer.sv" -match "Bits of signal are not used: 'cfg'[281:278,273:0]*"

// bit 0 is not decoded because row 0 is the default choice
lint_off -rule UNUSEDSIGNAL -file "*rtl/mrtt_ingest.sv" -match "Bits of signal are not used: 'lowest_row_mask'[0]*"

// bits 63:56 of a results entry are written as zero and replaced by the report header
lint_off -rule UNUSEDSIGNAL -file "*rtl/mrtt_result.sv" -match "Bits of signal are not used: 'first_word'[63:56]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/mrtt_result.sv" -match "Bits of signal are not used: 'second_word'[63:56]*"

// rounding bits dropped by the shift of four
lint_off -rule UNUSEDSIGNAL -file "*rtl/mrtt_result.sv" -match "Bits of signal are not used: 'rounded'[3:0]*"

// the crossing turns busy and the three echoes into core_busy and the pending flags, which the node reads instead
lint_off -rule UNUSEDSIGNAL -file "*rtl/mrtt_ring_node.sv" -match "Bits of signal are not used: 'status'[75:72]*"

// timing-event bits that the interface ignores
lint_off -rule UNUSEDSIGNAL -file "*rtl/mrtt_timeline.sv" -match "Bits of signal are not used: 'event_data'[59:48,23:20]*"

// the ingest counts profile beats at the RE skid's pin from re_tuser alone
lint_off -rule UNUSEDSIGNAL -file "*rtl/souris_mrtt.sv" -match "Bits of signal are not used: 're_pin_data'[64:0]*"

// PINCONNECTEMPTY: the timing-event skid has no beat count
lint_off -rule PINCONNECTEMPTY -file "*rtl/souris_mrtt.sv" -match "*'pin_beat*"

// UNOPTFLAT: each level of the carry-save tree reads only the level before it, but Verilator orders the array as one signal
lint_off -rule UNOPTFLAT -file "*rtl/mrtt_power.sv" -match "Signal unoptimizable: Circular combinational logic: 'souris_mrtt.u_power.tree'*"
