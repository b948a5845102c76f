# BENCH AT ANOTHER SLOTS
# The sign-off bench builds the top with SLOTS = 2. bench-slotsN builds both levels and the bench
# with SLOTS = N instead, from a copy of the RTL whose package sets BEAT_SLOTS to N, through the
# defparam of tb/rxbuf_tb_slots.sv and the bench's own RXBUF_TB_SLOTS, and runs the listed tests. A run passes only with exit 0, its BENCH PASS line and
# no ERROR line.
BENCH_SLOTS_TESTS ?= three_ends nullify small_writes dense_starts
BENCH_SLOTS_TB    := tb/rxbuf_tb_pkg.sv tb/rxbuf_tb_tlp.sv tb/rxbuf_ref.sv tb/rxbuf_tb_link.sv tb/rxbuf_tb_xbar.sv \
	tb/rxbuf_tb.sv tb/rxbuf_tb_slots.sv
BENCH_SLOTS_MODELS := models/fakeregfile_64x64.sv models/fakeram7_256x256.sv
BENCH_SLOTS_CELLS := $(foreach file,asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_INVBUF_RVT_TT_201020 \
	asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020 asap7sc7p5t_SIMPLE_RVT_TT_201020 empty, \
	-v $(PLATFORM_DIR)/verilog/stdcell/$(file).v)

bench-slots1 bench-slots2 bench-slots3: bench-slots%:
	@rm -rf $(BUILD)/bench-slots$*
	@mkdir -p $(BUILD)/bench-slots$*
	@cp -r rtl $(BUILD)/bench-slots$*/rtl
	@sed 's/BEAT_SLOTS   = 2;/BEAT_SLOTS   = $*;/' rtl/rxbuf_pkg.sv > $(BUILD)/bench-slots$*/rtl/rxbuf_pkg.sv
	@grep -q 'BEAT_SLOTS   = $*;' $(BUILD)/bench-slots$*/rtl/rxbuf_pkg.sv
	@status=0; for test in $(BENCH_SLOTS_TESTS); do \
		log=$(BUILD)/bench-slots$*/$$test.log; \
		$(SIM) sim $(addprefix $(BUILD)/bench-slots$*/,$(RTL_FILES)) $(BENCH_SLOTS_MODELS) $(BENCH_SLOTS_CELLS) $(BENCH_SLOTS_TB) \
			+define+RXBUF_TB_SLOTS=$* --top rxbuf_tb --top rxbuf_tb_slots --timescale 1ns/1ps \
			--seed 1 --threads $(THREADS) +test=$$test +period_ns=0.952 > $$log 2>&1; \
		code=$$?; \
		if test $$code -eq 0 && grep -q '^BENCH PASS' $$log && ! grep -q -e '^BENCH FAIL' -e '^ERROR' $$log; then \
			echo "bench at SLOTS = $*, test $$test: pass"; \
		else \
			echo "bench at SLOTS = $*, test $$test: FAIL (exit $$code, log in $$log)"; \
			grep -e '^ERROR' -e 'error' $$log | head -n 20; status=1; \
		fi; \
	done; exit $$status

.PHONY: bench-slots1 bench-slots2 bench-slots3 bench-slots3-fault

# The fault case builds every partition with SLOTS = 2 under a top of SLOTS = 3, which loses the
# third start of a beat. The run must fail in the three-start beats, or the check is broken.
bench-slots3-fault: tests/cases/bench_slots_fault.sed
	rm -rf $(BUILD)/bench-slots3-fault
	mkdir -p $(BUILD)/bench-slots3-fault
	cp -r rtl $(BUILD)/bench-slots3-fault/rtl
	sed 's/BEAT_SLOTS   = 2;/BEAT_SLOTS   = 3;/' rtl/rxbuf_pkg.sv > $(BUILD)/bench-slots3-fault/rtl/rxbuf_pkg.sv
	grep -q 'BEAT_SLOTS   = 3;' $(BUILD)/bench-slots3-fault/rtl/rxbuf_pkg.sv
	sed -f tests/cases/bench_slots_fault.sed rtl/rxbuf_port.sv > $(BUILD)/bench-slots3-fault/rtl/rxbuf_port.sv
	! cmp -s rtl/rxbuf_port.sv $(BUILD)/bench-slots3-fault/rtl/rxbuf_port.sv
	$(SIM) sim $(addprefix $(BUILD)/bench-slots3-fault/,$(RTL_FILES)) $(BENCH_SLOTS_MODELS) $(BENCH_SLOTS_CELLS) \
		$(BENCH_SLOTS_TB) +define+RXBUF_TB_SLOTS=3 --top rxbuf_tb --top rxbuf_tb_slots --timescale 1ns/1ps \
		--seed 1 --threads $(THREADS) +test=three_ends +period_ns=0.952 > $(BUILD)/bench-slots3-fault/three_ends.log 2>&1
	grep -m 3 'beat with 3 starts' $(BUILD)/bench-slots3-fault/three_ends.log
	@echo "bench at SLOTS = 3: the fault case failed, as expected"
