# release 1.1 REPORT queue ECO, applied to a copy of rtl/ and tb/ under build/eco

ECO_OUT = build/eco

.PHONY: eco-copy eco-bench eco-bench-released eco-function eco-cells

# patched copy of rtl/ and tb/, with a design file naming it for the signoff command
eco-copy:
	rm -rf $(ECO_OUT)/rtl $(ECO_OUT)/tb
	mkdir -p $(ECO_OUT)
	cp -r rtl tb $(ECO_OUT)/
	patch -d $(ECO_OUT) -p1 --no-backup-if-mismatch < eco/report_queue.patch
	sed 's#"rtl/#"$(ECO_OUT)/rtl/#; s#"tb/#"$(ECO_OUT)/tb/#' design.json > $(ECO_OUT)/design.json

# the REPORT queue runs pass on the patched RTL
eco-bench: eco-copy
	eco/bench.sh pass $(ECO_OUT)/rtl $(ECO_OUT)/bench-patched

# the same runs fail on the released RTL, each naming the TRP IDs it lost
eco-bench-released: eco-copy
	eco/bench.sh fail rtl $(ECO_OUT)/bench-released

# design and every bench run on the patched copy
eco-function: eco-copy
	signoff run eco/souris_mrtt_eco.toml --only lock,design,bench --out build/signoff/eco

# flops and cells of the changed modules before and after
eco-cells: eco-copy
	eco/cells.sh
