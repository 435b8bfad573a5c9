# pin map of the released abstract and the check that a later abstract keeps it, included by the top Makefile

PIN_MAP = constraints/souris_mrtt_pins.csv
PIN_MAP_PYTHON ?= python3
PIN_MAP_RELEASE ?= 1.1
PIN_MAP_FROM ?= build/eco/layout/6_final.lef
PIN_MAP_LEF ?= $(or $(LEF),$(or $(FLOW_BUILD),build/flow)/6_final.lef)
PIN_MAP_FAULT_OUT ?= $(or $(CHECKS_OUT),build/checks)/pin-map-fault

.PHONY: pin-map pin-map-check pin-map-fault

pin-map:
	$(PIN_MAP_PYTHON) scripts/pin_map.py write $(PIN_MAP_FROM) --release $(PIN_MAP_RELEASE) --output $(PIN_MAP)

pin-map-check:
	$(PIN_MAP_PYTHON) scripts/pin_map.py check $(PIN_MAP_LEF) --map $(PIN_MAP)

# re_tvalid moves 51 M4 pitches north onto a free track among the RE data pins, and rpt_valid is left out
pin-map-fault:
	mkdir -p $(PIN_MAP_FAULT_OUT)
	awk '/^ *PIN re_tvalid$$/ { inside = 1 } \
	  inside && $$1 == "RECT" { $$3 = sprintf("%.3f", $$3 + 2.448); $$5 = sprintf("%.3f", $$5 + 2.448); inside = 0 } \
	  { print }' $(PIN_MAP_LEF) > $(PIN_MAP_FAULT_OUT)/moved.lef
	! cmp -s $(PIN_MAP_LEF) $(PIN_MAP_FAULT_OUT)/moved.lef
	! $(PIN_MAP_PYTHON) scripts/pin_map.py check $(PIN_MAP_FAULT_OUT)/moved.lef --map $(PIN_MAP) \
	  > $(PIN_MAP_FAULT_OUT)/moved.log 2>&1
	grep -E "^(pin_map: fail|PIN MAP)" $(PIN_MAP_FAULT_OUT)/moved.log
	grep -q "^pin_map: fail re_tvalid moved" $(PIN_MAP_FAULT_OUT)/moved.log
	grep -q "^pin_map: fail order along the west edge" $(PIN_MAP_FAULT_OUT)/moved.log
	awk '/^ *PIN rpt_valid$$/ { skip = 1 } !skip { print } /^ *END rpt_valid$$/ { skip = 0 }' \
	  $(PIN_MAP_LEF) > $(PIN_MAP_FAULT_OUT)/missing.lef
	! $(PIN_MAP_PYTHON) scripts/pin_map.py check $(PIN_MAP_FAULT_OUT)/missing.lef --map $(PIN_MAP) \
	  > $(PIN_MAP_FAULT_OUT)/missing.log 2>&1
	grep -E "^(pin_map: fail|PIN MAP)" $(PIN_MAP_FAULT_OUT)/missing.log
	grep -q "^pin_map: fail rpt_valid missing" $(PIN_MAP_FAULT_OUT)/missing.log
