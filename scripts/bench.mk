# the bench on an earlier release's RTL, made from rtl/ by tests/cases/release-$(RELEASE)-rtl.patch

RELEASE ?= 1.1
BENCH_RELEASED_OUT ?= build/bench-released$(if $(filter 1.1,$(RELEASE)),,-$(RELEASE))
BENCH_STREAM_OUT ?= build/bench-stream-close

.PHONY: bench-released bench-released-2.0 bench-released-2.1 bench-released-patch bench-stream-close bench-reset-end-fault

# the runs of the faults mended since the release fail on it, each on its own check
bench-released:
	scripts/bench_released.sh run $(BENCH_RELEASED_OUT) $(RELEASE)

bench-released-2.0:
	$(MAKE) bench-released RELEASE=2.0

bench-released-2.1:
	$(MAKE) bench-released RELEASE=2.1

# rewrites the reverse patch after a change to rtl/
bench-released-patch:
	scripts/bench_released.sh patch $(BENCH_RELEASED_OUT) $(RELEASE)

# the stream-close run with LAG_COLS = 3 and 5, each from its own copy of rtl/
bench-stream-close:
	@status=0; \
	for cols in 3 5; do \
	  scripts/bench_build.sh rtl $(BENCH_STREAM_OUT)/lag$$cols $$cols || exit 1; \
	  timeout 600 $(BENCH_STREAM_OUT)/lag$$cols/obj/bench +test=stream_close +lag_cols=$$cols \
	    +period_ns=$$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
	    > $(BENCH_STREAM_OUT)/lag$$cols.log 2>&1; \
	  last=$$(grep -v '^- ' $(BENCH_STREAM_OUT)/lag$$cols.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ]; then echo "PASS  stream_close with LAG_COLS = $$cols"; \
	  else echo "FAIL  stream_close with LAG_COLS = $$cols: $$(grep -m 1 'BENCH FAIL' $(BENCH_STREAM_OUT)/lag$$cols.log || echo "$$last")"; status=1; fi; \
	done; \
	exit $$status

# the check on the end of the short core reset must fail when the ring sends SLOT_COUNT two clk_ring cycles
# later after it has seen the core's flag fall, so that the core reset ends later than the interface allows
BENCH_FAULT_OUT ?= build/bench-reset-end-fault

bench-reset-end-fault:
	rm -rf $(BENCH_FAULT_OUT) && mkdir -p $(BENCH_FAULT_OUT)
	cp -r rtl $(BENCH_FAULT_OUT)/rtl
	sed -i -e 's/^  assign slot_send = \(.*\) \&\& !core_flag_seen;$$/  logic [1:0] core_flag_gone;\n  always_ff @(posedge clk_ring) core_flag_gone <= {core_flag_gone[0], !core_flag_seen};\n  assign slot_send = \1 \&\& core_flag_gone == 2'"'"'b11;/' \
	  $(BENCH_FAULT_OUT)/rtl/mrtt_ring_cdc.sv
	grep -q 'core_flag_gone == 2' $(BENCH_FAULT_OUT)/rtl/mrtt_ring_cdc.sv
	scripts/bench_build.sh $(BENCH_FAULT_OUT)/rtl $(BENCH_FAULT_OUT)/bench
	! timeout 600 $(BENCH_FAULT_OUT)/bench/obj/bench +test=slot_count +after=core_reset_short \
	  +period_ns=$$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
	  > $(BENCH_FAULT_OUT)/run.log 2>&1
	grep -m 1 'BENCH FAIL' $(BENCH_FAULT_OUT)/run.log | grep 'the core reset ended .* later than 5 clk_ring and 5 clk_core cycles'
