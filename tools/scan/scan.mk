# SCAN SHIFT SIMULATION
# Every chain of both levels shifts a random pattern in shift mode on the layout's netlist. The
# top's run links the partition's netlist into all four copies, so it covers all 112 chains.
SCAN_DIR    := $(BUILD)/scan
SCAN_MODELS := models/fakeregfile_64x64.sv models/fakeram7_256x256.sv
SCAN_CELLS  := $(foreach file,asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_INVBUF_RVT_TT_201020 \
	asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020 asap7sc7p5t_SIMPLE_RVT_TT_201020 empty, \
	-v $(PLATFORM_DIR)/verilog/stdcell/$(file).v)
SCAN_STAGE  ?= placed
SCAN_NETLIST_rxbuf_port ?= $(BUILD)/rxbuf_port/$(SCAN_STAGE).v
SCAN_NETLIST_rxbuf      ?= $(BUILD)/rxbuf/$(SCAN_STAGE).v

# The netlist must be the one of the database that the flow wrote last.
define scan_fresh
	@test -f $(1) || { echo "scan: $(1) is missing"; exit 1; }
	@test ! $(BUILD)/$(2)/$(SCAN_STAGE).odb -nt $(1) || { echo "scan: $(1) is older than its database"; exit 1; }
endef

# The kit has behavioural models of its RVT cells only. The copies name the RVT cell for every
# threshold flavour, which has the same function.
define scan_copy
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(1) > $(2)
endef

# A run passes only with exit 0 and its own PASS line, so a run cut short is a failure. The third
# argument names the bench (scan_shift or scan_capture), the fourth any more simulator options.
define scan_run
	cd $(1) && $(SIM) sim -nospecify $(4) plan.sv $(2) $(abspath $(SCAN_MODELS)) $(SCAN_CELLS) \
		$(abspath tools/scan/$(3)_tb.sv) --top $(3)_tb --seed 1 --threads $(THREADS) > sim.log 2>&1; status=$$?; \
		grep -E '^(rxbuf|scan:)' sim.log | grep -v ' PASS$$' | head -n 80; \
		test $$status -eq 0 && grep -q '^scan: PASS' sim.log
endef

scan-shift-rxbuf_port:
	$(call scan_fresh,$(SCAN_NETLIST_rxbuf_port),rxbuf_port)
	@mkdir -p $(SCAN_DIR)/rxbuf_port
	python3 tools/scan/chains.py rxbuf_port $(SCAN_NETLIST_rxbuf_port) --plan $(SCAN_DIR)/rxbuf_port/plan.sv
	$(call scan_copy,$(SCAN_NETLIST_rxbuf_port),$(SCAN_DIR)/rxbuf_port/rxbuf_port.v)
	$(call scan_run,$(SCAN_DIR)/rxbuf_port,rxbuf_port.v,scan_shift)

scan-shift-rxbuf:
	$(call scan_fresh,$(SCAN_NETLIST_rxbuf),rxbuf)
	$(call scan_fresh,$(SCAN_NETLIST_rxbuf_port),rxbuf_port)
	@mkdir -p $(SCAN_DIR)/rxbuf
	python3 tools/scan/chains.py rxbuf $(SCAN_NETLIST_rxbuf) --block rxbuf_port $(SCAN_NETLIST_rxbuf_port) \
		--plan $(SCAN_DIR)/rxbuf/plan.sv
	$(call scan_copy,$(SCAN_NETLIST_rxbuf),$(SCAN_DIR)/rxbuf/rxbuf.v)
	$(call scan_copy,$(SCAN_NETLIST_rxbuf_port),$(SCAN_DIR)/rxbuf/rxbuf_port.v)
	$(call scan_run,$(SCAN_DIR)/rxbuf,rxbuf.v rxbuf_port.v,scan_shift)

scan-shift: scan-shift-rxbuf_port scan-shift-rxbuf

# The partition's netlist with one scan input left open must fail, or the check is broken. The
# chains are traced on the intact netlist, as the flow stitched them.
scan-fault:
	$(call scan_fresh,$(SCAN_NETLIST_rxbuf_port),rxbuf_port)
	@mkdir -p $(SCAN_DIR)/fault
	python3 tools/scan/chains.py rxbuf_port $(SCAN_NETLIST_rxbuf_port) --plan $(SCAN_DIR)/fault/plan.sv
	python3 tests/cases/scan_cut.py $(SCAN_NETLIST_rxbuf_port) $(SCAN_DIR)/fault/cut.v
	$(call scan_copy,$(SCAN_DIR)/fault/cut.v,$(SCAN_DIR)/fault/rxbuf_port.v)
	! ( $(call scan_run,$(SCAN_DIR)/fault,rxbuf_port.v,scan_shift) )
	grep -q '^FATAL.*scan: FAIL' $(SCAN_DIR)/fault/sim.log
	@echo "scan: the cut chain failed, as expected"

# SCAN CAPTURE ISOLATION
# Two copies of a level take the same load and unload. In between they run functional cycles with
# scan_en low, one copy with scan_in held low and the other with random scan_in, and must not
# differ in any flop or output. This is done twice, with the clock gates on their own enables and
# with every gate held open. The functional constraints' multicycle paths from scan_in rest on it.
CAPTURE_DIR := $(BUILD)/scan-capture
# The memory models start at 0 rather than unknown. Unknown words read in capture spread through
# about a sixth of the top's flops, where an unknown in both copies would hide a difference. The
# flops still start unknown and take their state from the load.
CAPTURE_OPTIONS := --x-initial 0

scan-capture-rxbuf_port:
	$(call scan_fresh,$(SCAN_NETLIST_rxbuf_port),rxbuf_port)
	@mkdir -p $(CAPTURE_DIR)/rxbuf_port
	python3 tools/scan/chains.py rxbuf_port $(SCAN_NETLIST_rxbuf_port) --capture \
		--plan $(CAPTURE_DIR)/rxbuf_port/plan.sv
	$(call scan_copy,$(SCAN_NETLIST_rxbuf_port),$(CAPTURE_DIR)/rxbuf_port/rxbuf_port.v)
	$(call scan_run,$(CAPTURE_DIR)/rxbuf_port,rxbuf_port.v,scan_capture,$(CAPTURE_OPTIONS))

scan-capture-rxbuf:
	$(call scan_fresh,$(SCAN_NETLIST_rxbuf),rxbuf)
	$(call scan_fresh,$(SCAN_NETLIST_rxbuf_port),rxbuf_port)
	@mkdir -p $(CAPTURE_DIR)/rxbuf
	python3 tools/scan/chains.py rxbuf $(SCAN_NETLIST_rxbuf) --block rxbuf_port $(SCAN_NETLIST_rxbuf_port) \
		--capture --plan $(CAPTURE_DIR)/rxbuf/plan.sv
	$(call scan_copy,$(SCAN_NETLIST_rxbuf),$(CAPTURE_DIR)/rxbuf/rxbuf.v)
	$(call scan_copy,$(SCAN_NETLIST_rxbuf_port),$(CAPTURE_DIR)/rxbuf/rxbuf_port.v)
	$(call scan_run,$(CAPTURE_DIR)/rxbuf,rxbuf.v rxbuf_port.v,scan_capture,$(CAPTURE_OPTIONS))

scan-capture: scan-capture-rxbuf_port scan-capture-rxbuf

# The partition's netlist with the scan enable of one chain's first flop tied high must fail, and
# on that chain, or the check is broken. That flop is behind a clock gate, so only the round with
# the gates held open catches it.
CAPTURE_FAULT_CHAIN := 5

scan-capture-fault:
	$(call scan_fresh,$(SCAN_NETLIST_rxbuf_port),rxbuf_port)
	@mkdir -p $(CAPTURE_DIR)/fault
	python3 tools/scan/chains.py rxbuf_port $(SCAN_NETLIST_rxbuf_port) --capture \
		--plan $(CAPTURE_DIR)/fault/plan.sv
	python3 tests/cases/scan_enable_high.py $(SCAN_NETLIST_rxbuf_port) $(CAPTURE_DIR)/fault/high.v \
		$(CAPTURE_FAULT_CHAIN)
	$(call scan_copy,$(CAPTURE_DIR)/fault/high.v,$(CAPTURE_DIR)/fault/rxbuf_port.v)
	! ( $(call scan_run,$(CAPTURE_DIR)/fault,rxbuf_port.v,scan_capture,$(CAPTURE_OPTIONS)) )
	grep -q '^FATAL.*scan: FAIL' $(CAPTURE_DIR)/fault/sim.log
	grep -q '^rxbuf_port.capture_chain_$(CAPTURE_FAULT_CHAIN)_errors [1-9][0-9]* 0 FAIL' $(CAPTURE_DIR)/fault/sim.log
	@echo "scan: scan_in reached the flop with its scan enable tied high, as expected"

.PHONY: scan-shift scan-shift-rxbuf_port scan-shift-rxbuf scan-fault
.PHONY: scan-capture scan-capture-rxbuf_port scan-capture-rxbuf scan-capture-fault
