BUILD  := build
SLOTS  ?= 2
LEVELS := rxbuf_port rxbuf

include tools/tools.mk
-include model/model.mk

.DEFAULT_GOAL := all
.PHONY: all synth floorplan place cts groute route gds parasitics views handoff handoff-check handoff-fault early check power-sources-check pictures ci signoff clean FORCE

# KIT
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEFS      := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SC_GDS       := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON       ?= python3

# Liberty of one corner in all three thresholds: SS is the platform's WC set, TT its TC and FF its BC.
corner_libs = $(foreach vt,LVT RVT SLVT, \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SS_LIBS := $(call corner_libs,SS)
FF_LIBS := $(call corner_libs,FF)

# DESIGN
RTL_FILES ?= rtl/rxbuf_pkg.sv $(filter-out rtl/rxbuf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_COMMON := flow/common.tcl flow/scan.tcl $(LAYOUT_PROCS)

# LEVELS
# The top takes the partition as a hardened block, by its placed LEF and timing view.
PORT_VIEWS := $(BUILD)/rxbuf_port/views
rxbuf_port_MACRO_LEFS := $(LEF_DIR)/fakeregfile_64x64.lef
rxbuf_port_MACRO_LIBS := $(LIB_DIR)/fakeregfile_64x64.lib
rxbuf_port_FAST_MACRO_LIBS := $(rxbuf_port_MACRO_LIBS)
rxbuf_port_GDS        :=
rxbuf_port_BLACKBOXES :=
# The partition's shift paths are repaired for hold again once routed too, because the global
# route stage's func setup repair takes out delay cells that the tree stage gave its crossings.
rxbuf_port_SHIFT_ECO  := 1
rxbuf_MACRO_LEFS      := $(LEF_DIR)/fakeram7_256x256.lef $(PORT_VIEWS)/rxbuf_port.lef
rxbuf_MACRO_LIBS      := $(LIB_DIR)/fakeram7_256x256.lib $(PORT_VIEWS)/rxbuf_port_SS.lib
rxbuf_FAST_MACRO_LIBS := $(LIB_DIR)/fakeram7_256x256.lib $(PORT_VIEWS)/rxbuf_port_FF.lib
rxbuf_GDS             := $(BUILD)/rxbuf_port/final.gds
rxbuf_BLACKBOXES      := rxbuf_port
# The top's shift paths are repaired for hold again once routed (flow/shift_eco.tcl).
rxbuf_SHIFT_ECO       := 1
# The top is synthesized at high effort, which met its clock with 2.8% fewer cells.
rxbuf_SYNTH_EFFORT    := high

# CONTENT STAMPS
# A stage is redone only when the content of its inputs changes: each stamp holds the sums of
# the inputs and settings, and is replaced only when they differ.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

layout_env = env LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SETTINGS=flow/$(1)/config.mk \
	SDC=constraints/$(1).func.sdc PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
	SC_LEFS="$(SC_LEFS)" LIBS="$(SS_LIBS)" MACRO_LEFS="$($(1)_MACRO_LEFS)" MACRO_LIBS="$($(1)_MACRO_LIBS)" \
	FAST_LIBS="$(FF_LIBS)" FAST_MACRO_LIBS="$($(1)_FAST_MACRO_LIBS)"

# From the clock tree on, a level's route.mk adds to its settings.
late_settings = flow/$(1)/config.mk flow/$(1)/route.mk

define level_rules
$(1)-synth: $(BUILD)/$(1)/synth.v
$(1)-floorplan: $(BUILD)/$(1)/floorplan.def
$(1)-place: $(BUILD)/$(1)/placed.def
$(1)-cts: $(BUILD)/$(1)/cts.def
$(1)-groute: $(BUILD)/$(1)/groute.def
$(1)-route: $(BUILD)/$(1)/final.def
$(1)-gds: $(BUILD)/$(1)/final.gds
synth: $(1)-synth
floorplan: $(1)-floorplan
place: $(1)-place
cts: $(1)-cts
groute: $(1)-groute
route: $(1)-route
gds: $(1)-gds
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-groute $(1)-route $(1)-gds

# SYNTHESIS
$(BUILD)/$(1)/synth.stamp: $(RTL_FILES) constraints/$(1).func.sdc tools/synth.tcl $($(1)_MACRO_LIBS) FORCE
	$$(call stamp,$$@,$$(filter-out FORCE,$$^),SLOTS=$(SLOTS) $(SS_LIBS) $(SYNTH_VERSION) $($(1)_SYNTH_EFFORT))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	@mkdir -p $(BUILD)/$(1)/synth
	@echo "$(1): synthesis, log in $(BUILD)/$(1)/synth/synth.log"
	@env SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1)/synth SYNTH_NETLIST=$$@ SLOTS=$(SLOTS) THREADS=$(THREADS) \
		SYNTH_EFFORT=$($(1)_SYNTH_EFFORT) \
		SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=constraints/$(1).func.sdc SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" \
		SYNTH_LIBS="$(SS_LIBS)" SYNTH_MACRO_LIBS="$($(1)_MACRO_LIBS)" \
		$(RUN_SYNTH) > $(BUILD)/$(1)/synth/synth.log 2>&1

# FLOORPLAN
$(BUILD)/$(1)/floorplan.stamp: $(BUILD)/$(1)/synth.v constraints/$(1).func.sdc flow/floorplan.tcl \
		$(wildcard flow/$(1)/*) $(FLOW_COMMON) $($(1)_MACRO_LEFS) FORCE
	$$(call stamp,$$@,$$(filter-out FORCE,$$^),$(TECH_LEF) $(SC_LEFS) $(SS_LIBS) $(LAYOUT_VERSION))

$(BUILD)/$(1)/floorplan.def: $(BUILD)/$(1)/floorplan.stamp
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): floorplan, log in $(BUILD)/$(1)/logs/floorplan.log"
	@$(call layout_env,$(1)) $(RUN_LAYOUT) flow/floorplan.tcl > $(BUILD)/$(1)/logs/floorplan.log 2>&1

# PLACEMENT
$(BUILD)/$(1)/place.stamp: $(BUILD)/$(1)/floorplan.def constraints/$(1).func.sdc flow/place.tcl \
		flow/$(1)/config.mk $(FLOW_COMMON) FORCE
	$$(call stamp,$$@,$$(filter-out FORCE,$$^),$(TECH_LEF) $(SC_LEFS) $(SS_LIBS) $(LAYOUT_VERSION))

$(BUILD)/$(1)/placed.def $(BUILD)/$(1)/placed.v &: $(BUILD)/$(1)/place.stamp
	@echo "$(1): placement, log in $(BUILD)/$(1)/logs/place.log"
	@$(call layout_env,$(1)) $(RUN_LAYOUT) flow/place.tcl > $(BUILD)/$(1)/logs/place.log 2>&1

# CLOCK TREE
$(BUILD)/$(1)/cts.stamp: $(BUILD)/$(1)/placed.def constraints/$(1).func.sdc flow/cts.tcl \
		flow/$(1)/config.mk flow/$(1)/route.mk flow/$(1)/clocks.tcl $(wildcard flow/$(1)/shift_clock.tcl) \
		flow/shift_hold.tcl flow/corners.tcl \
		constraints/$(1).shift.sdc $(FLOW_COMMON) $($(1)_FAST_MACRO_LIBS) FORCE
	$$(call stamp,$$@,$$(filter-out FORCE,$$^),$(TECH_LEF) $(SC_LEFS) $(SS_LIBS) $(FF_LIBS) $(LAYOUT_VERSION))

$(BUILD)/$(1)/cts.def $(BUILD)/$(1)/cts.v $(BUILD)/$(1)/cts.odb &: $(BUILD)/$(1)/cts.stamp
	@echo "$(1): clock tree, log in $(BUILD)/$(1)/logs/cts.log"
	@$(call layout_env,$(1)) SETTINGS="$(call late_settings,$(1))" $(RUN_LAYOUT) flow/cts.tcl > $(BUILD)/$(1)/logs/cts.log 2>&1
	@$(call layout_env,$(1)) SETTINGS="$(call late_settings,$(1))" SDC=constraints/$(1).shift.sdc \
		$(RUN_LAYOUT) flow/shift_hold.tcl > $(BUILD)/$(1)/logs/shift_hold.log 2>&1

# GLOBAL ROUTE
$(BUILD)/$(1)/groute.stamp: $(BUILD)/$(1)/cts.def constraints/$(1).func.sdc flow/groute.tcl \
		flow/$(1)/config.mk flow/$(1)/route.mk $(wildcard flow/$(1)/groute_eco.tcl) flow/corners.tcl $(FLOW_COMMON) FORCE
	$$(call stamp,$$@,$$(filter-out FORCE,$$^),$(TECH_LEF) $(SC_LEFS) $(SS_LIBS) $(FF_LIBS) $(LAYOUT_VERSION))

$(BUILD)/$(1)/groute.def $(BUILD)/$(1)/groute.v &: $(BUILD)/$(1)/groute.stamp
	@echo "$(1): global route, log in $(BUILD)/$(1)/logs/groute.log"
	@$(call layout_env,$(1)) SETTINGS="$(call late_settings,$(1))" $(RUN_LAYOUT) flow/groute.tcl > $(BUILD)/$(1)/logs/groute.log 2>&1

# DETAILED ROUTE AND FILL
$(BUILD)/$(1)/route.stamp: $(BUILD)/$(1)/groute.def constraints/$(1).func.sdc flow/route.tcl \
		flow/$(1)/config.mk flow/$(1)/route.mk flow/corners.tcl $(FLOW_COMMON) \
		$(if $($(1)_SHIFT_ECO),flow/shift_eco.tcl constraints/$(1).shift.sdc $(wildcard flow/$(1)/shift_hold_ends*.txt)) FORCE
	$$(call stamp,$$@,$$(filter-out FORCE,$$^),$(TECH_LEF) $(SC_LEFS) $(SS_LIBS) $(FF_LIBS) $(LAYOUT_VERSION))

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef &: $(BUILD)/$(1)/route.stamp
	@echo "$(1): detailed route, log in $(BUILD)/$(1)/logs/route.log"
	@$(call layout_env,$(1)) SETTINGS="$(call late_settings,$(1))" $(RUN_LAYOUT) flow/route.tcl > $(BUILD)/$(1)/logs/route.log 2>&1
	$(if $($(1)_SHIFT_ECO),@echo "$(1): shift hold on the routed layout (log in $(BUILD)/$(1)/logs/shift_eco.log)")
	$(if $($(1)_SHIFT_ECO),@$(call layout_env,$(1)) SETTINGS="$(call late_settings,$(1))" SDC=constraints/$(1).shift.sdc \
		FUNC_SDC=constraints/$(1).func.sdc $(RUN_LAYOUT) flow/shift_eco.tcl > $(BUILD)/$(1)/logs/shift_eco.log 2>&1)

# GDS
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def flow/gds.py $($(1)_GDS)
	@echo "$(1): GDS merge, log in $(BUILD)/$(1)/logs/gds.log"
	@$(call layout_env,$(1)) FINAL_DEF=$(BUILD)/$(1)/final.def FINAL_GDS=$$@ \
		CELL_GDS="$(SC_GDS) $($(1)_GDS)" GDS_ALLOW_EMPTY='fake.*' $(PYTHON) flow/gds.py > $(BUILD)/$(1)/logs/gds.log 2>&1
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# CORNER PARASITICS
# Each corner's parasitics are extracted from the final database in a session of their own, as
# sign-off extracts them. The kit has one set of extraction rules, which sign-off takes at every
# corner, so the three files hold the same wires until a corner is given rules of its own.
CORNERS      := SS TT FF
RCX_RULES_SS ?= $(PLATFORM_DIR)/rcx_patterns.rules
RCX_RULES_TT ?= $(PLATFORM_DIR)/rcx_patterns.rules
RCX_RULES_FF ?= $(PLATFORM_DIR)/rcx_patterns.rules
corner_spef   = $(BUILD)/$(1)/final_$(2).spef
corner_spefs  = $(foreach corner,$(CORNERS),$(call corner_spef,$(1),$(corner)))

define parasitics_rules
$(BUILD)/$(1)/parasitics.stamp: $(BUILD)/$(1)/final.def flow/parasitics.tcl $(PLATFORM_DIR)/setRC.tcl \
		$(sort $(foreach corner,$(CORNERS),$(RCX_RULES_$(corner)))) FORCE
	$$(call stamp,$$@,$$(filter-out FORCE,$$^),$(foreach corner,$(CORNERS),$(corner)=$(RCX_RULES_$(corner))) $(LAYOUT_VERSION))

$(call corner_spefs,$(1)) &: $(BUILD)/$(1)/parasitics.stamp
	@echo "$(1): corner parasitics, logs in $(BUILD)/$(1)/logs/parasitics_*.log"
	@$(foreach corner,$(CORNERS),$(call layout_env,$(1)) LIBS="$(call corner_libs,$(corner))" CORNER=$(corner) \
		RCX_RULES=$(RCX_RULES_$(corner)) SPEF=$(call corner_spef,$(1),$(corner)) \
		$(RUN_LAYOUT) flow/parasitics.tcl > $(BUILD)/$(1)/logs/parasitics_$(corner).log 2>&1 &&) true

$(1)-parasitics: $(call corner_spefs,$(1))
parasitics: $(1)-parasitics
.PHONY: $(1)-parasitics
endef

$(foreach level,$(LEVELS),$(eval $(call parasitics_rules,$(level))))

# PARTITION VIEWS
# The abstract and one timing view a corner, each corner in a session of its own with its own
# parasitics.
PORT_VIEW_FILES := $(PORT_VIEWS)/rxbuf_port.lef $(foreach corner,$(CORNERS),$(PORT_VIEWS)/rxbuf_port_$(corner).lib)

$(PORT_VIEWS)/views.stamp: $(BUILD)/rxbuf_port/final.def $(call corner_spefs,rxbuf_port) constraints/rxbuf_port.func.sdc \
		flow/views.tcl FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_VERSION))

$(PORT_VIEW_FILES) &: $(PORT_VIEWS)/views.stamp
	@echo "rxbuf_port: views, logs in $(BUILD)/rxbuf_port/logs/views_*.log"
	@$(foreach corner,$(CORNERS),$(call layout_env,rxbuf_port) LIBS="$(call corner_libs,$(corner))" \
		SPEF=$(call corner_spef,rxbuf_port,$(corner)) VIEWS_DIR=$(PORT_VIEWS) VIEW_NAME=rxbuf_port_$(corner) \
		VIEW_LEF=$(if $(filter SS,$(corner)),$(PORT_VIEWS)/rxbuf_port.lef) \
		$(RUN_LAYOUT) flow/views.tcl > $(BUILD)/rxbuf_port/logs/views_$(corner).log 2>&1 &&) true

views: $(PORT_VIEW_FILES)

# TOP VIEWS
# The top's abstract and one timing view a corner and mode, each in a session of its own with
# the corner's parasitics and the partition's view of that corner.
TOP_VIEWS      := $(BUILD)/rxbuf/views
MODES          := func shift
TOP_VIEW_FILES := $(TOP_VIEWS)/rxbuf.lef \
	$(foreach corner,$(CORNERS),$(foreach mode,$(MODES),$(TOP_VIEWS)/rxbuf_$(corner)_$(mode).lib))

$(TOP_VIEWS)/views.stamp: $(BUILD)/rxbuf/final.def $(call corner_spefs,rxbuf) $(PORT_VIEW_FILES) \
		$(foreach mode,$(MODES),constraints/rxbuf.$(mode).sdc) flow/views.tcl FORCE
	$(call stamp,$@,$(filter-out FORCE,$^),$(LAYOUT_VERSION))

$(TOP_VIEW_FILES) &: $(TOP_VIEWS)/views.stamp
	@echo "rxbuf: views, logs in $(BUILD)/rxbuf/logs/views_*.log"
	@$(foreach corner,$(CORNERS),$(foreach mode,$(MODES),$(call layout_env,rxbuf) LIBS="$(call corner_libs,$(corner))" \
		MACRO_LIBS="$(LIB_DIR)/fakeram7_256x256.lib $(PORT_VIEWS)/rxbuf_port_$(corner).lib" \
		SDC=constraints/rxbuf.$(mode).sdc SPEF=$(call corner_spef,rxbuf,$(corner)) \
		VIEWS_DIR=$(TOP_VIEWS) VIEW_NAME=rxbuf_$(corner)_$(mode) \
		VIEW_LEF=$(if $(filter SS_func,$(corner)_$(mode)),$(TOP_VIEWS)/rxbuf.lef) \
		$(RUN_LAYOUT) flow/views.tcl > $(BUILD)/rxbuf/logs/views_$(corner)_$(mode).log 2>&1 &&)) true

# HAND-OFF
# What the chip takes, in one folder: the merged GDS, the top's abstract cut to its outline and
# its timing views, the netlists, parasitics and constraints of both levels, and the top's pin
# order, which flow/pin_order.py writes from the routed DEF.
HANDOFF := $(BUILD)/handoff
HANDOFF_LIBS  := $(patsubst $(TOP_VIEWS)/%,$(HANDOFF)/%,$(filter %.lib,$(TOP_VIEW_FILES)))
HANDOFF_FILES := $(HANDOFF)/rxbuf.gds $(HANDOFF)/rxbuf.lef $(HANDOFF_LIBS) $(HANDOFF)/rxbuf.pins.csv \
	$(foreach level,$(LEVELS),$(HANDOFF)/$(level).v $(foreach mode,$(MODES),$(HANDOFF)/$(level).$(mode).sdc) \
		$(foreach corner,$(CORNERS),$(HANDOFF)/$(level)_$(corner).spef))

$(HANDOFF)/rxbuf.lef: $(TOP_VIEWS)/rxbuf.lef $(BUILD)/rxbuf/final.def flow/lef_outline.py
	@mkdir -p $(@D)
	$(PYTHON) flow/lef_outline.py --def $(BUILD)/rxbuf/final.def --tech-lef $(TECH_LEF) $< $@

$(HANDOFF)/rxbuf.pins.csv: $(BUILD)/rxbuf/final.def flow/pin_order.py
	@mkdir -p $(@D)
	$(PYTHON) flow/pin_order.py $< $@

$(HANDOFF)/%.gds: $(BUILD)/%/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%.v: $(BUILD)/%/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%.lib: $(TOP_VIEWS)/%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

define handoff_spef
$(HANDOFF)/$(1)_$(2).spef: $(call corner_spef,$(1),$(2))
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),$(eval $(call handoff_spef,$(level),$(corner)))))

handoff: $(HANDOFF_FILES)

# Each timing view must read back with its arcs, and the abstract must block every layer up to
# the top's own and none above. The check must also fail on the abstract and the view in
# tests/cases, which block M8 and have no arcs.
handoff_check = $(call layout_env,rxbuf) HANDOFF_LEF=$(1) HANDOFF_LIBS="$(2)" $(RUN_LAYOUT) checks/handoff.tcl

handoff-check: handoff
	@$(call handoff_check,$(HANDOFF)/rxbuf.lef,$(HANDOFF_LIBS)) > $(HANDOFF)/check.log 2>&1; status=$$?; \
		grep -E '^(rxbuf|NOTE)' $(HANDOFF)/check.log; exit $$status

handoff-fault: $(HANDOFF)/rxbuf.lef $(firstword $(HANDOFF_LIBS))
	@mkdir -p $(HANDOFF)
	@for case in lef lib; do \
		if [ $$case = lef ]; then lef=tests/cases/handoff_m8.lef; libs="$(firstword $(HANDOFF_LIBS))"; expect='lef.obstruction_top .* FAIL'; \
		else lef=$(HANDOFF)/rxbuf.lef; libs=tests/cases/rxbuf_no_arcs.lib; expect='rxbuf_no_arcs.setup_arcs .* FAIL'; fi; \
		env PENDING=/dev/null $(call handoff_check,$$lef,$$libs) > $(HANDOFF)/fault_$$case.log 2>&1 && \
			{ echo "the hand-off check passed $$lef and $$libs"; exit 1; }; \
		grep -Eq "$$expect" $(HANDOFF)/fault_$$case.log || { echo "the hand-off check failed on $$case, but not on $$expect"; exit 1; }; \
		grep FAIL $(HANDOFF)/fault_$$case.log; \
	done; echo "the hand-off check rejects tests/cases/handoff_m8.lef and tests/cases/rxbuf_no_arcs.lib"

all: gds views

# EARLY SIGN-OFF
early: place views
	status=0; for level in $(LEVELS); do \
		signoff run -j $(THREADS) signoff/$$level.toml --early $(BUILD)/$$level/placed.def \
			--out $(BUILD)/signoff-early-$$level || status=1; \
	done; exit $$status

# FLOORPLAN AND SCAN CHECKS
# The routed layout is held to the targets, utilization included. The check must also fail on
# the settings in tests/cases, which break three targets, on a copy of the placed partition
# with two chains joined into one over the length limit, and on a copy of the routed top with a
# VDD strap on M8. Those copies are judged without the pending list.
check: all
	@$(call layout_env,rxbuf_port) python3 checks/floorplan.py rxbuf_port --def $(BUILD)/rxbuf_port/final.def
	@$(call layout_env,rxbuf) python3 checks/floorplan.py rxbuf --def $(BUILD)/rxbuf/final.def
	@if $(call layout_env,rxbuf_port) PENDING=/dev/null python3 checks/floorplan.py rxbuf_port --def $(BUILD)/rxbuf_port/final.def \
		--settings flow/rxbuf_port/config.mk --settings tests/cases/rxbuf_port.bad.mk > $(BUILD)/rxbuf_port/bad_settings.log; then \
		echo "the floorplan check passed bad settings"; exit 1; \
	else echo "the floorplan check rejects tests/cases/rxbuf_port.bad.mk:"; grep FAIL $(BUILD)/rxbuf_port/bad_settings.log; fi
	@python3 tests/cases/scan_join.py $(BUILD)/rxbuf_port/placed.def $(BUILD)/rxbuf_port/joined.def
	@$(call layout_env,rxbuf_port) PENDING=/dev/null python3 checks/floorplan.py rxbuf_port \
		--def $(BUILD)/rxbuf_port/joined.def > $(BUILD)/rxbuf_port/joined_chains.log || true
	@grep -q '^FAIL chains: the longest' $(BUILD)/rxbuf_port/joined_chains.log || \
		{ echo "the floorplan check passed a chain over the length limit"; exit 1; }
	@echo "the floorplan check rejects two joined chains:"; grep FAIL $(BUILD)/rxbuf_port/joined_chains.log
	@python3 tests/cases/supply_m8.py $(BUILD)/rxbuf/final.def $(BUILD)/rxbuf/supply_m8.def
	@$(call layout_env,rxbuf) PENDING=/dev/null python3 checks/floorplan.py rxbuf \
		--def $(BUILD)/rxbuf/supply_m8.def > $(BUILD)/rxbuf/supply_m8.log || true
	@grep -q '^FAIL routing layers: VDD on .*M8 found' $(BUILD)/rxbuf/supply_m8.log || \
		{ echo "the floorplan check passed a VDD strap on M8"; exit 1; }
	@echo "the floorplan check rejects a VDD strap on M8:"; grep FAIL $(BUILD)/rxbuf/supply_m8.log
	@rm -f $(BUILD)/rxbuf/supply_m8.def
	@$(MAKE) --no-print-directory power-sources-check

# BUMP PLAN
# signoff/rxbuf.power.toml is the committed copy of the power sources that the top's grid script
# writes; the check fails when the two differ.
signoff/rxbuf.power.toml: $(BUILD)/rxbuf/floorplan.def
	cp $(BUILD)/rxbuf/power_sources.toml $@

power-sources-check: $(BUILD)/rxbuf/floorplan.def
	@cmp $(BUILD)/rxbuf/power_sources.toml signoff/rxbuf.power.toml || \
		{ echo "signoff/rxbuf.power.toml differs from the built grid's bumps: make signoff/rxbuf.power.toml"; exit 1; }
	@echo "the committed bump plan matches the grid"

# PICTURES
OPENROAD ?= openroad
picture_rule = $(call layout_env,$(1)) STAGE=placed PICTURE_RESOLUTION=0.5 QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -exit flow/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1

pictures: place
	@$(call picture_rule,rxbuf_port)
	@$(call picture_rule,rxbuf)

# The README's pictures are generated here and committed: each routed level, the top at 1.4 um
# a pixel and the partition at 0.35.
doc/rxbuf_routed.png: $(BUILD)/rxbuf/final.def flow/picture.tcl
	$(call layout_env,rxbuf) STAGE=final PICTURE_RESOLUTION=1.4 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit flow/picture.tcl > $(BUILD)/rxbuf/logs/readme_picture.log 2>&1
	cp $(BUILD)/rxbuf/final.png $@

doc/rxbuf_port_routed.png: $(BUILD)/rxbuf_port/final.def flow/picture.tcl
	$(call layout_env,rxbuf_port) STAGE=final PICTURE_RESOLUTION=0.35 QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit flow/picture.tcl > $(BUILD)/rxbuf_port/logs/readme_picture.log 2>&1
	cp $(BUILD)/rxbuf_port/final.png $@

# CONTINUOUS INTEGRATION
CI_GROUPS := lock,design,bench,mutants,coverage

ci: all
	signoff run -j $(THREADS) signoff/rxbuf_port.toml --only $(CI_GROUPS) --out $(BUILD)/signoff-ci-rxbuf_port
	signoff run -j $(THREADS) signoff/rxbuf.toml --only $(CI_GROUPS) --out $(BUILD)/signoff-ci-rxbuf
	$(MAKE) bench-slots1 bench-slots2 bench-slots3 bench-slots3-fault early check equiv fourstate fourstate-fault scan-shift scan-fault scan-capture scan-capture-fault targets targets-fault \
		routed routed-fault

# SIGN-OFF
# One whole run a level, the partition first, since the top takes its GDS and views. The own
# checks of the targets that sign-off does not measure follow, then the check of the hand-off.
signoff: all handoff
	status=0; for level in $(LEVELS); do \
		signoff run -j $(THREADS) signoff/$$level.toml --record --out $(BUILD)/signoff/$$level || status=1; \
	done; $(MAKE) own-checks || status=1; $(MAKE) handoff-check || status=1; exit $$status

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS) handoff)

# CHECKS, EQUIVALENCE AND SIMULATIONS OF THE LAYOUT
# The equivalence checker, the scan shift and the four-state simulations and the own checks take
# the routed netlists and databases.
EQUIV_NETLIST_rxbuf_port := $(BUILD)/rxbuf_port/final.v
EQUIV_NETLIST_rxbuf      := $(BUILD)/rxbuf/final.v
FOURSTATE_NETLIST_rxbuf_port := $(BUILD)/rxbuf_port/final.v
FOURSTATE_NETLIST_rxbuf      := $(BUILD)/rxbuf/final.v
SCAN_STAGE               := final
CHECK_STAGE              := final
CLOCK_SPEF_rxbuf_port    := $(BUILD)/rxbuf_port/final.spef
CLOCK_SPEF_rxbuf         := $(BUILD)/rxbuf/final.spef
EQUIV_SCAN_rxbuf_port    := 1
EQUIV_SCAN_rxbuf         := 1
-include tools/equiv.mk checks/checks.mk tools/scan/scan.mk tools/fourstate/fourstate.mk tools/bench/bench.mk
