# Caph-FXS build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

TOP := caph_fxs
comma := ,
ACC_DEPTH ?= 23
BUILD := build
SYNTH_DIR ?= $(BUILD)/synth
PNR_DIR ?= $(BUILD)/pnr
SIGNOFF_CONFIG := signoff/$(TOP).toml

# The package comes first, since the other units import it
RTL := rtl/fxs_pkg.sv $(filter-out rtl/fxs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := $(sort $(wildcard constraints/*.sdc))
MODE_SDC := constraints/func.sdc

# Release 1.1 is an ECO on release 1.0's routed design, built beside it from a patched
# copy of the RTL and the testbench
ECO := eco1
ECO_DIR := $(BUILD)/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_PNR_DIR := $(ECO_DIR)/pnr
# Release 1.1's two patches are named, so that no later revision's patch enters its copy
ECO_PATCHES := eco/irq_status_rtl.patch eco/irq_status_tb.patch
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_CONFIG := signoff/$(TOP)_$(ECO).toml

# Release 1.2 is a power recovery on release 1.1's routed design, with the same netlist
# function, built beside both
POWER := power1
POWER_DIR := $(BUILD)/$(POWER)
POWER_PNR_DIR := $(POWER_DIR)/pnr
POWER_CONFIG := signoff/$(TOP)_$(POWER).toml

# Release 2.0 is a new layout of revision 2 on a compact outline, built beside the others
COMPACT := compact
COMPACT_DIR ?= $(BUILD)/$(COMPACT)
COMPACT_SYNTH_DIR ?= $(COMPACT_DIR)/synth
COMPACT_PNR_DIR := $(COMPACT_DIR)/pnr
COMPACT_PLAN ?= flow/plans/$(COMPACT).tcl
COMPACT_CONFIG := signoff/$(TOP)_$(COMPACT).toml

# Release 2.1 is revision 3 as a metal-only ECO on release 2.0's final layout, through its
# spare cells. Revision 3's patches apply on top of release 1.1's patched copy.
METAL := metal1
METAL_DIR := $(BUILD)/$(METAL)
METAL_SRC := $(METAL_DIR)/src
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_PNR_DIR := $(METAL_DIR)/pnr
# The mends of the search, the loss rule and the SNAPSHOT response, with their tests, come after
# revision 3's patches
METAL_PATCHES := eco/rev3/revision3_rtl.patch eco/rev3/revision3_tb.patch eco/rev3/search_snapshot_rtl.patch \
	eco/rev3/search_snapshot_tb.patch
METAL_RTL := $(addprefix $(METAL_SRC)/,$(RTL))
METAL_DESIGN := $(METAL_SRC)/design.json
METAL_CONFIG := signoff/$(TOP)_$(METAL).toml
# Release 1.1's bench runs that take a second test of revision 3's, as RUN:TEST, since the
# bench may have twelve runs at most
METAL_BENCH_RUNS := member:out_of_service phy_reset:status_reset oh_errors:search calswitch:offset_recovery \
	core_reset:snapshot_reset
METAL_CHANGES := eco/rev3/spare_changes.csv
METAL_REGISTERS := eco/rev3/spare_registers.txt
# The metal-only ECOs' own router hooks; only their stages read them
PNR_METAL_HOOKS := tools/metal_hooks.tcl

# metal_env: environment of a stage of release 2.1 that reads $(1) and writes $(2)
metal_env = FLOW_TOP=$(TOP) FLOW_NETLIST=$(METAL_SYNTH_DIR)/$(TOP).v FLOW_SDC=$(MODE_SDC) \
	FLOW_REPORTS=$(METAL_PNR_DIR)/reports FLOW_IN=$(1) FLOW_ODB=$(METAL_PNR_DIR)/$(2).odb \
	FLOW_DEF=$(METAL_PNR_DIR)/$(2).def FLOW_VERILOG=$(METAL_PNR_DIR)/$(2).v FLOW_HOOKS=$(PNR_HOOKS) \
	FLOW_PLAN=$(COMPACT_PLAN) FLOW_CHANGES=$(METAL_CHANGES) FLOW_REGISTERS=$(METAL_REGISTERS) FLOW_ECO=$(METAL) \
	FLOW_METAL_HOOKS=$(PNR_METAL_HOOKS)

# Release 3.0 is the 1.2 GHz speed grade of revision 3, laid out anew from revision 3's sources
# with the grade's own patches, built beside the others
FAST := fast
FAST_DIR := $(BUILD)/$(FAST)
FAST_SRC := $(FAST_DIR)/src
FAST_SYNTH_DIR ?= $(FAST_DIR)/synth
FAST_PNR_DIR ?= $(FAST_DIR)/pnr
FAST_PATCHES := $(sort $(wildcard eco/fast/*.patch))
FAST_RTL := $(addprefix $(FAST_SRC)/,$(RTL))
FAST_DESIGN := $(FAST_SRC)/design.json
FAST_CONFIG := signoff/$(TOP)_$(FAST).toml
FAST_PLAN ?= flow/plans/$(FAST).tcl
FAST_PERIOD_PS := 833
FAST_BENCH_PERIOD := 0.833
FAST_PERIODS := core_clk=$(FAST_PERIOD_PS),phy_clk=1280,hclk=4000,scan_clk=10000
FAST_ACC_DEPTH ?= $(ACC_DEPTH)

# fast_env: environment of a stage of the grade that reads $(1) and writes $(2)
fast_env = CORE_CLK_PERIOD_PS=$(FAST_PERIOD_PS) FLOW_TOP=$(TOP) FLOW_NETLIST=$(FAST_SYNTH_DIR)/$(TOP).v \
	FLOW_SDC=$(MODE_SDC) FLOW_REPORTS=$(FAST_PNR_DIR)/reports FLOW_IN=$(FAST_PNR_DIR)/$(1).odb \
	FLOW_ODB=$(FAST_PNR_DIR)/$(2).odb FLOW_DEF=$(FAST_PNR_DIR)/$(2).def FLOW_VERILOG=$(FAST_PNR_DIR)/$(2).v \
	FLOW_HOOKS=$(PNR_HOOKS) FLOW_PLAN=$(FAST_PLAN)

# Release 4.0 is revision 3 with the row buffer built from two 64-word banks a lane, from its
# own copy of revision 3's sources, which alone takes the banked wrapper and the 64-word macro's
# model. Its layout is that of revision 3 before the mends of the search, the loss rule and the
# SNAPSHOT response, which then enter the routed design through its spare cells.
BANKED := banked
BANKED_DIR := $(BUILD)/$(BANKED)
BANKED_SRC := $(BANKED_DIR)/src
BANKED_SYNTH_DIR ?= $(BANKED_DIR)/synth
BANKED_PNR_DIR ?= $(BANKED_DIR)/pnr
BANKED_RTL := $(addprefix $(BANKED_SRC)/,$(RTL))
BANKED_DESIGN := $(BANKED_SRC)/design.json
BANKED_CONFIG := signoff/$(TOP)_$(BANKED).toml
BANKED_PLAN ?= flow/plans/$(BANKED).tcl
BANKED_WRAPPER := rtl/banked/ram_2c_128x64.sv
BANKED_MACROS := fakeregfile_64x64 fakeram7_64x28
BANKED_MODELS := rtl/models/banked/fakeregfile_64x64.sv rtl/models/fakeram7_64x28.sv
# The laid-out RTL: revision 3's RTL patch alone on release 1.1's copy, with the banked wrapper
BANKED_BASE_DIR := $(BANKED_DIR)/base
BANKED_BASE_SRC := $(BANKED_BASE_DIR)/src
BANKED_BASE_SYNTH_DIR := $(BANKED_BASE_DIR)/synth
BANKED_BASE_PATCHES := eco/rev3/revision3_rtl.patch
BANKED_BASE_RTL := $(addprefix $(BANKED_BASE_SRC)/,$(RTL))
BANKED_CHANGES := eco/banked/spare_changes.csv
BANKED_REGISTERS := eco/banked/spare_registers.txt

# banked_env: environment of a stage of release 4.0 that reads $(1) and writes $(2)
banked_env = ROW_MACRO=fakeregfile_64x64 FLOW_TOP=$(TOP) FLOW_NETLIST=$(BANKED_BASE_SYNTH_DIR)/$(TOP).v \
	FLOW_SDC=$(MODE_SDC) FLOW_REPORTS=$(BANKED_PNR_DIR)/reports FLOW_IN=$(BANKED_PNR_DIR)/$(1).odb \
	FLOW_ODB=$(BANKED_PNR_DIR)/$(2).odb FLOW_DEF=$(BANKED_PNR_DIR)/$(2).def FLOW_VERILOG=$(BANKED_PNR_DIR)/$(2).v \
	FLOW_HOOKS=$(PNR_HOOKS) FLOW_PLAN=$(BANKED_PLAN) FLOW_CHANGES=$(BANKED_CHANGES) \
	FLOW_REGISTERS=$(BANKED_REGISTERS) FLOW_ECO=mends FLOW_METAL_HOOKS=$(PNR_METAL_HOOKS)

# compact_env: environment of a stage of the derivative that reads $(1) and writes $(2)
compact_env = FLOW_TOP=$(TOP) FLOW_NETLIST=$(COMPACT_SYNTH_DIR)/$(TOP).v FLOW_SDC=$(MODE_SDC) \
	FLOW_REPORTS=$(COMPACT_PNR_DIR)/reports FLOW_IN=$(COMPACT_PNR_DIR)/$(1).odb FLOW_ODB=$(COMPACT_PNR_DIR)/$(2).odb \
	FLOW_DEF=$(COMPACT_PNR_DIR)/$(2).def FLOW_VERILOG=$(COMPACT_PNR_DIR)/$(2).v FLOW_HOOKS=$(PNR_HOOKS) \
	FLOW_PLAN=$(COMPACT_PLAN)

.PHONY: all synth floorplan scan place route eco final views equiv bench signoff-ci signoff-ci-eco1 signoff-ci-metal1 early ci tools-check clean check-floorplan check-floorplan-bad picture FORCE

all: place

# Content stamps
# A stage reruns when the content of its inputs or its command changes, not
# their dates. The stamp file is rewritten only when that hash changes.
# The command file is rewritten only when the command changes, and the stamp is replaced by a
# rename, so that makes running side by side never see either half written.
define stamp
	$(shell mkdir -p $(@D))$(if $(subst $(strip $(2)),,$(file <$@.command))$(subst $(file <$@.command),,$(strip $(2))),$(file >$@.command,$(strip $(2))))
	@sha256sum $(1) $@.command | sha256sum > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "stamp: $@ changed"; fi
endef

# Synthesis
SYNTH_COMMAND = $(SYNTH) out=$(SYNTH_DIR) acc_depth=$(ACC_DEPTH) threads=$(THREADS) \
	effort=$(SYNTH_EFFORT) sdc=$(MODE_SDC) $(RTL)

synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL) $(SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_COMMAND))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(SYNTH_DIR)/stages
	$(SYNTH_COMMAND) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Layout stages
# Each stage script in flow/ reads the database of the stage before it from
# PNR_DIR and writes its own there as N_stage.odb and .def. The other files in
# flow/ are settings that every stage may read.
# flow/scenes.tcl adds the FF corner, which only the stages after the clock tree read.
STAGE_SCRIPTS := flow/floorplan.tcl flow/scan.tcl flow/place.tcl flow/cts.tcl \
	flow/route.tcl flow/eco.tcl flow/finish.tcl
CLOCKED_SETTINGS := flow/scenes.tcl $(PNR_HOOKS)
FLOW_SETTINGS = $(filter-out $(STAGE_SCRIPTS) $(CLOCKED_SETTINGS) flow/picture.tcl flow/clock_picture.tcl flow/views.tcl \
	flow/eco1.tcl flow/marked_picture.tcl flow/power1.tcl flow/spare_eco.tcl flow/power_recovery.tcl flow/clock_pins.tcl flow/routed_edits.tcl,$(wildcard flow/*.tcl))

# stage_env: environment of a stage that reads $(1) and writes $(2)
stage_env = FLOW_TOP=$(TOP) FLOW_NETLIST=$(SYNTH_DIR)/$(TOP).v FLOW_SDC=$(MODE_SDC) \
	FLOW_REPORTS=$(PNR_DIR)/reports FLOW_IN=$(PNR_DIR)/$(1).odb FLOW_ODB=$(PNR_DIR)/$(2).odb \
	FLOW_DEF=$(PNR_DIR)/$(2).def FLOW_VERILOG=$(PNR_DIR)/$(2).v FLOW_HOOKS=$(PNR_HOOKS)

# eco_env: environment of an ECO stage that reads $(1) and writes $(2)
eco_env = FLOW_TOP=$(TOP) FLOW_NETLIST=$(ECO_SYNTH_DIR)/$(TOP).v FLOW_SDC=$(MODE_SDC) \
	FLOW_REPORTS=$(ECO_PNR_DIR)/reports FLOW_IN=$(1) FLOW_ODB=$(ECO_PNR_DIR)/$(2).odb \
	FLOW_DEF=$(ECO_PNR_DIR)/$(2).def FLOW_VERILOG=$(ECO_PNR_DIR)/$(2).v FLOW_HOOKS=$(PNR_HOOKS)

# power_env: environment of a power recovery stage that reads $(1) and writes $(2)
# The trial hooks take edits back; only the power stage reads them.
PNR_TRIAL_HOOKS := tools/trial_hooks.tcl
power_env = FLOW_TOP=$(TOP) FLOW_NETLIST=$(ECO_SYNTH_DIR)/$(TOP).v FLOW_SDC=$(MODE_SDC) \
	FLOW_REPORTS=$(POWER_PNR_DIR)/reports FLOW_IN=$(1) FLOW_ODB=$(POWER_PNR_DIR)/$(2).odb \
	FLOW_DEF=$(POWER_PNR_DIR)/$(2).def FLOW_VERILOG=$(POWER_PNR_DIR)/$(2).v FLOW_HOOKS=$(PNR_HOOKS) \
	FLOW_TRIAL_HOOKS=$(PNR_TRIAL_HOOKS)

floorplan: $(PNR_DIR)/1_floorplan.odb
scan: $(PNR_DIR)/2_scan.odb
place: $(PNR_DIR)/3_place.odb
cts: $(PNR_DIR)/4_cts.odb

$(PNR_DIR)/1_floorplan.sha256: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call stamp,$< flow/floorplan.tcl $(FLOW_SETTINGS) $(SDC),$(call stage_env,none,1_floorplan) $(PNR) flow/floorplan.tcl)

$(PNR_DIR)/2_scan.sha256: $(PNR_DIR)/1_floorplan.odb FORCE
	$(call stamp,$< $(basename $<).def flow/scan.tcl $(FLOW_SETTINGS) $(SDC),$(call stage_env,1_floorplan,2_scan) $(PNR) flow/scan.tcl)

$(PNR_DIR)/3_place.sha256: $(PNR_DIR)/2_scan.odb FORCE
	$(call stamp,$< $(basename $<).def flow/place.tcl flow/picture.tcl $(PNR_HOOKS) $(FLOW_SETTINGS) $(SDC),$(call stage_env,2_scan,3_place) $(PNR) flow/place.tcl)

$(PNR_DIR)/4_cts.sha256: $(PNR_DIR)/3_place.odb FORCE
	$(call stamp,$< $(basename $<).def flow/cts.tcl flow/clock_picture.tcl $(CLOCKED_SETTINGS) $(FLOW_SETTINGS) $(SDC),$(call stage_env,3_place,4_cts) $(PNR) flow/cts.tcl)

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.sha256
	$(call stage_env,none,1_floorplan) $(PNR) -log $(PNR_DIR)/1_floorplan.log flow/floorplan.tcl

$(PNR_DIR)/2_scan.odb: $(PNR_DIR)/2_scan.sha256
	$(call stage_env,1_floorplan,2_scan) $(PNR) -log $(PNR_DIR)/2_scan.log flow/scan.tcl

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/3_place.sha256
	$(call stage_env,2_scan,3_place) $(PNR) -log $(PNR_DIR)/3_place.log flow/place.tcl

# Routing, ECO and the final views
route: $(PNR_DIR)/5_route.odb
eco: $(PNR_DIR)/6_eco.odb
final: $(PNR_DIR)/7_final.odb

$(PNR_DIR)/5_route.sha256: $(PNR_DIR)/4_cts.odb FORCE
	$(call stamp,$< $(basename $<).def flow/route.tcl scripts/congestion_map.py $(CLOCKED_SETTINGS) $(FLOW_SETTINGS) $(SDC),$(call stage_env,4_cts,5_route) $(PNR) flow/route.tcl)

$(PNR_DIR)/6_eco.sha256: $(PNR_DIR)/5_route.odb FORCE
	$(call stamp,$< $(basename $<).def flow/eco.tcl $(CLOCKED_SETTINGS) $(FLOW_SETTINGS) $(SDC),$(call stage_env,5_route,6_eco) $(PNR) flow/eco.tcl)

$(PNR_DIR)/7_final.sha256: $(PNR_DIR)/6_eco.odb FORCE
	$(call stamp,$< $(basename $<).def flow/finish.tcl flow/picture.tcl scripts/merge_gds.py $(CLOCKED_SETTINGS) $(FLOW_SETTINGS) $(SDC),$(call stage_env,6_eco,7_final) $(PNR) flow/finish.tcl)

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/5_route.sha256
	$(call stage_env,4_cts,5_route) $(PNR) -log $(PNR_DIR)/5_route.log flow/route.tcl

$(PNR_DIR)/6_eco.odb: $(PNR_DIR)/6_eco.sha256
	$(call stage_env,5_route,6_eco) $(PNR) -log $(PNR_DIR)/6_eco.log flow/eco.tcl

$(PNR_DIR)/7_final.odb: $(PNR_DIR)/7_final.sha256
	$(call stage_env,6_eco,7_final) $(PNR) -log $(PNR_DIR)/7_final.log flow/finish.tcl

$(PNR_DIR)/7_final.gds $(PNR_DIR)/7_final.spef: $(PNR_DIR)/7_final.odb
	@test -f $@ || { echo "layout: $@ was not written by its stage"; exit 1; }

# Hand-off views of the final designs of both releases
# Each mode and corner gets a timing model from a session of its own. The func session
# at SS also writes the abstract and the constraints of every mode. The layout views are
# copied beside them, so that the folder holds the whole hand-off.
VIEW_CORNERS := ss ff
VIEW_MODES := func capture shift
view_models = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(1)/views/$(TOP)_$(mode)_$(corner).lib))
view_written = $(1)/views/$(TOP).lef $(foreach mode,$(VIEW_MODES),$(1)/views/$(TOP)_$(mode).sdc)
view_layout = $(addprefix $(1)/views/$(TOP).,gds def v spef)
view_scan = $(1)/views/$(TOP)_scan_chains.csv $(1)/views/$(TOP)_scan.def
view_all = $(call view_models,$(1)) $(call view_written,$(1)) $(call view_layout,$(1)) $(call view_scan,$(1))

# view_rules: the views of the final design in layout folder $(1), whose stages run in environment $(2)
define view_rules
$(1)/views/inputs.sha256: $(1)/7_final.odb FORCE
	$$(call stamp,$$< $(1)/7_final.spef flow/views.tcl flow/setup.tcl $$(SDC),$$(PNR) flow/views.tcl)

$(1)/views/$(TOP)_%.lib: $(1)/views/inputs.sha256
	$(2) FLOW_VIEWS=$(1)/views FLOW_MODE=$$(firstword $$(subst _, ,$$*)) \
		FLOW_CORNER=$$$$(echo $$(lastword $$(subst _, ,$$*)) | tr a-z A-Z) \
		$$(PNR) -log $(1)/views/$$*.log flow/views.tcl

$(call view_written,$(1)): $(1)/views/$(TOP)_func_ss.lib
	@test -f $$@ || { echo "views: $$@ was not written by the func session at SS"; exit 1; }

$(call view_layout,$(1)): $(1)/views/$(TOP).%: $(1)/7_final.%
	cp $$< $$@

$(call view_scan,$(1)) &: $(1)/scan_chains.json $(1)/7_final.v scripts/scan_chain_table.py
	@mkdir -p $(1)/views
	python3 scripts/scan_chain_table.py --chains $$< --netlist $(1)/7_final.v \
		--table $(1)/views/$(TOP)_scan_chains.csv --def $(1)/views/$(TOP)_scan.def
endef

$(eval $(call view_rules,$(PNR_DIR),$(call stage_env,7_final,views)))
$(eval $(call view_rules,$(ECO_PNR_DIR),$(call eco_env,$(ECO_PNR_DIR)/7_final.odb,views)))
$(eval $(call view_rules,$(POWER_PNR_DIR),$(call power_env,$(POWER_PNR_DIR)/7_final.odb,views)))
$(eval $(call view_rules,$(COMPACT_PNR_DIR),$(call compact_env,7_final,views)))
$(eval $(call view_rules,$(METAL_PNR_DIR),$(call metal_env,$(METAL_PNR_DIR)/7_final.odb,views)))
$(eval $(call view_rules,$(FAST_PNR_DIR),$(call fast_env,7_final,views)))
$(eval $(call view_rules,$(BANKED_PNR_DIR),$(call banked_env,7_final,views)))

VIEW_DIR := $(PNR_DIR)/views
ECO_VIEW_DIR := $(ECO_PNR_DIR)/views

.PHONY: eco1-views power1-views compact-views metal1-views fast-views banked-views
views: $(call view_all,$(PNR_DIR)) $(call view_all,$(ECO_PNR_DIR)) $(call view_all,$(POWER_PNR_DIR)) \
	$(call view_all,$(COMPACT_PNR_DIR)) $(call view_all,$(METAL_PNR_DIR)) $(call view_all,$(FAST_PNR_DIR)) \
	$(call view_all,$(BANKED_PNR_DIR))
eco1-views: $(call view_all,$(ECO_PNR_DIR))
power1-views: $(call view_all,$(POWER_PNR_DIR))
compact-views: $(call view_all,$(COMPACT_PNR_DIR))
metal1-views: $(call view_all,$(METAL_PNR_DIR))
fast-views: $(call view_all,$(FAST_PNR_DIR))
banked-views: $(call view_all,$(BANKED_PNR_DIR))

# Read-back of the hand-off views in the open tools, as the chip's owner reads them
# The check reads what make views left and never rebuilds it.
VIEW_CHECK_DIR := $(BUILD)/views_check
view_check = $(PYTHON_EXE) scripts/check_views.py --views $(1)/views --netlist $(1)/7_final.v \
	--spef $(1)/7_final.spef --final-def $(1)/7_final.def --chains $(1)/scan_chains.json \
	--threads $(THREADS)
VIEW_CHECK = $(call view_check,$(PNR_DIR))

views-check:
	$(VIEW_CHECK) --work $(VIEW_CHECK_DIR)
	$(call view_check,$(ECO_PNR_DIR)) --work $(VIEW_CHECK_DIR)/$(ECO)
	$(call view_check,$(POWER_PNR_DIR)) --work $(VIEW_CHECK_DIR)/$(POWER)
	$(call view_check,$(COMPACT_PNR_DIR)) --work $(VIEW_CHECK_DIR)/$(COMPACT)
	$(call view_check,$(METAL_PNR_DIR)) --work $(VIEW_CHECK_DIR)/$(METAL)
	$(call view_check,$(FAST_PNR_DIR)) --work $(VIEW_CHECK_DIR)/$(FAST) --periods $(FAST_PERIODS)
	$(call view_check,$(BANKED_PNR_DIR)) --work $(VIEW_CHECK_DIR)/$(BANKED)

# The grade's hand-off constraints read against release 1.x's periods must fail on core_clk
views-check-bad-period:
	@mkdir -p $(VIEW_CHECK_DIR)/bad_period
	@status=0; $(call view_check,$(FAST_PNR_DIR)) --work $(VIEW_CHECK_DIR)/bad_period --periods-only \
		> $(VIEW_CHECK_DIR)/bad_period/check.log 2>&1 || status=$$?; \
	grep 'FAIL' $(VIEW_CHECK_DIR)/bad_period/check.log || true; \
	test $$status -eq 1 || { echo "views-check-bad-period: exit $$status, expected 1"; exit 1; }; \
	grep -q 'core_clk a period of 833.000 ps, not 1000.000' $(VIEW_CHECK_DIR)/bad_period/check.log \
		&& echo "views-check-bad-period: 833 ps against 1,000 ps fails as it must"

# The bad case is the abstract with its macro renamed, which no model or GDS matches
views-check-bad:
	@mkdir -p $(VIEW_CHECK_DIR)/bad
	sed -f tests/cases/views_renamed_macro.sed $(VIEW_DIR)/$(TOP).lef > $(VIEW_CHECK_DIR)/bad/$(TOP).lef
	@status=0; $(VIEW_CHECK) --work $(VIEW_CHECK_DIR)/bad --lef $(VIEW_CHECK_DIR)/bad/$(TOP).lef --abstract-only \
		> $(VIEW_CHECK_DIR)/bad/check.log 2>&1 || status=$$?; \
	grep 'FAIL' $(VIEW_CHECK_DIR)/bad/check.log || true; \
	test $$status -eq 1 || { echo "views-check-bad: exit $$status, expected 1"; exit 1; }; \
	grep -q 'FAIL GDS top cell $(TOP) is not a macro of the abstract' $(VIEW_CHECK_DIR)/bad/check.log \
		&& echo "views-check-bad: the renamed macro fails the read-back" \
		|| { echo "views-check-bad: exit 1 without the expected failure"; exit 1; }

.PHONY: views-check views-check-bad

$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/4_cts.sha256
	$(call stage_env,3_place,4_cts) $(PNR) -log $(PNR_DIR)/4_cts.log flow/cts.tcl

$(PNR_DIR)/%.def $(PNR_DIR)/%.v: $(PNR_DIR)/%.odb
	@test -f $@ || { echo "layout: $@ was not written by its stage"; exit 1; }

# Floorplan and scan targets of the placed design
CHECK_DIR := $(BUILD)/check

FLOORPLAN_DEF ?= $(PNR_DIR)/3_place.def
# The derivative's layouts are checked against its own plan, chains and floorplan report
FLOORPLAN_PLAN ?= release1
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains.json
FLOORPLAN_REPORT ?= $(PNR_DIR)/reports/floorplan.rpt
# Release 2.1's final layout is held to the spare-cell and scan items alone, read with its change list
FLOORPLAN_ARGS ?=

check-floorplan: $(FLOORPLAN_DEF)
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --chains $(SCAN_CHAINS) \
		--floorplan-report $(FLOORPLAN_REPORT) --flow flow --plan $(FLOORPLAN_PLAN) $(FLOORPLAN_ARGS)

# bad_floorplan: target $(1) runs the floorplan check on plan $(2) over the bad case in folder $(3),
# which must fail exactly the checks that it lists
define bad_floorplan
	@mkdir -p $(CHECK_DIR)
	@status=0; python3 scripts/check_floorplan.py --plan $(2) --def $(3)/placed.def \
		--chains tests/cases/floorplan_bad/scan_chains.json \
		--floorplan-report tests/cases/floorplan_bad/floorplan.rpt \
		--flow tests/cases/floorplan_bad/flow > $(CHECK_DIR)/$(1).log || status=$$?; \
	test $$status -eq 1 || { echo "$(1): exit $$status, expected 1"; exit 1; }; \
	grep -o '^FAIL [^:]*' $(CHECK_DIR)/$(1).log | cut -c6- | LC_ALL=C sort \
		| diff <(LC_ALL=C sort $(3)/expected.txt) - \
		&& echo "$(1): the bad case fails each expected check"
endef

check-floorplan-bad:
	$(call bad_floorplan,check-floorplan-bad,release1,tests/cases/floorplan_bad)

# The derivative's bad case adds a spare register, a spare output with a load and a spare
# input off its tie cell to release 1.0's bad case, on the derivative's targets
.PHONY: check-floorplan-bad-compact
check-floorplan-bad-compact:
	$(call bad_floorplan,check-floorplan-bad-compact,compact,tests/cases/floorplan_bad_compact)

# The grade's bad case is release 2.0's with a die over the grade's outline and the spare
# cells outside the register block, on the grade's targets
.PHONY: check-floorplan-bad-fast
check-floorplan-bad-fast:
	$(call bad_floorplan,check-floorplan-bad-fast,fast,tests/cases/floorplan_bad_fast)

# Release 4.0's bad case has lane 2's banks mirrored the wrong way, lane 1's channel narrowed to
# 12 um and the sideband lane at the east end of the bottom row, with release 3.0's other faults
.PHONY: check-floorplan-bad-banked
check-floorplan-bad-banked:
	$(call bad_floorplan,check-floorplan-bad-banked,banked,tests/cases/floorplan_bad_banked)

# Release 2.1's bad case is its change list with one taken spare left out and one pin on another
# net, which must fail the spare-cell pins on its final layout and nothing else
.PHONY: check-floorplan-bad-metal1
check-floorplan-bad-metal1: $(METAL_PNR_DIR)/7_final.def
	@mkdir -p $(CHECK_DIR)
	@status=0; python3 scripts/check_floorplan.py --def $(METAL_PNR_DIR)/7_final.def \
		--chains $(COMPACT_PNR_DIR)/scan_chains.json --floorplan-report $(COMPACT_PNR_DIR)/reports/floorplan.rpt \
		--flow flow --plan $(COMPACT) --items final --spare-changes tests/cases/spare_changes_bad.csv \
		> $(CHECK_DIR)/check-floorplan-bad-metal1.log || status=$$?; \
	test $$status -eq 1 || { echo "check-floorplan-bad-metal1: exit $$status, expected 1"; exit 1; }; \
	grep -o '^FAIL [^:]*' $(CHECK_DIR)/check-floorplan-bad-metal1.log | cut -c6- | diff <(echo "spare cell pins") - \
		&& echo "check-floorplan-bad-metal1: the wrong change list fails the spare-cell pins alone"

# Skew and insertion delay of every clock tree, in each mode at SS, TT and FF
# Each mode and corner is timed in a session of its own. A session that fails, stops
# early or gives no verdict fails the check. CLOCK_SPEF takes extracted parasitics
# in place of the estimate from the placement.
CLOCK_LAYOUT ?= $(PNR_DIR)/4_cts.def
CLOCK_MODES := func capture shift
CLOCK_CORNERS := ss tt ff
clock_env = CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_LAYOUT=$(CLOCK_LAYOUT) CLOCK_SPEF=$(CLOCK_SPEF)

check-clocks: $(CLOCK_LAYOUT)
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/clocks.rpt
	@failed=0; \
	for mode in $(CLOCK_MODES); do \
		for corner in $(CLOCK_CORNERS); do \
			log=$(CHECK_DIR)/clocks_$${mode}_$$corner.log; \
			if $(call clock_env,$$mode,$$corner) CLOCK_REPORT=$(CHECK_DIR)/clocks.rpt \
				$(PNR) scripts/check_clocks.tcl > $$log 2>&1 && grep -q "^check_clocks: $$mode at $$corner PASS" $$log; then \
				echo "check-clocks: $$mode at $$corner passed"; \
			else \
				grep '^check_clocks: FAIL' $$log || tail -n 5 $$log; \
				echo "check-clocks: $$mode at $$corner FAILED, see $$log"; failed=$$((failed + 1)); \
			fi; \
		done; \
	done; \
	cat $(CHECK_DIR)/clocks.rpt; \
	test $$failed -eq 0 || { echo "check-clocks: $$failed sessions failed"; exit 1; }

# A skew limit of 20 ps must fail both fast clocks in func at SS
check-clocks-bad: $(CLOCK_LAYOUT)
	@mkdir -p $(CHECK_DIR)
	@status=0; $(call clock_env,func,ss) CLOCK_MAX_SKEW=20 CLOCK_REPORT=$(CHECK_DIR)/clocks_bad.rpt \
		$(PNR) scripts/check_clocks.tcl > $(CHECK_DIR)/clocks_bad.log 2>&1 || status=$$?; \
	test $$status -ne 0 || { echo "check-clocks-bad: the check passed a 20 ps skew limit"; exit 1; }; \
	grep -q '^check_clocks: FAIL func ss core_clk skew' $(CHECK_DIR)/clocks_bad.log \
		&& grep -q '^check_clocks: FAIL func ss phy_clk skew' $(CHECK_DIR)/clocks_bad.log \
		&& echo "check-clocks-bad: the tightened limit fails core_clk and phy_clk" \
		|| { echo "check-clocks-bad: exit $$status without the expected failures"; exit 1; }

# One macro read clock made late must fail core_clk's skew in func at SS. Only this target sets
# CLOCK_LATE_PIN, whose wire delay the check raises by CLOCK_LATE_PS.
CLOCK_LATE_PIN ?= u_row_buffer.g_macro[0].u_ram.g_bank[1].u_macro/rclk
CLOCK_LATE_PS ?= 150
.PHONY: check-clocks-bad-macro
check-clocks-bad-macro: $(CLOCK_LAYOUT)
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/clocks_bad_macro.rpt
	@status=0; $(call clock_env,func,ss) CLOCK_LATE_PIN='$(CLOCK_LATE_PIN)' CLOCK_LATE_PS=$(CLOCK_LATE_PS) \
		CLOCK_HOOKS=tools/check_hooks.tcl CLOCK_REPORT=$(CHECK_DIR)/clocks_bad_macro.rpt \
		$(PNR) scripts/check_clocks.tcl > $(CHECK_DIR)/clocks_bad_macro.log 2>&1 || status=$$?; \
	test $$status -ne 0 || { echo "check-clocks-bad-macro: the check passed with $(CLOCK_LATE_PIN) late"; exit 1; }; \
	grep '^check_clocks: .* made .* late\|^check_clocks: FAIL' $(CHECK_DIR)/clocks_bad_macro.log || true; \
	grep -q '^check_clocks: FAIL func ss core_clk skew' $(CHECK_DIR)/clocks_bad_macro.log \
		&& echo "check-clocks-bad-macro: the late macro clock pin fails core_clk's skew" \
		|| { echo "check-clocks-bad-macro: exit $$status without the expected failure"; exit 1; }

# The unit's own power, the sign-off figure less the limits' power of every macro instance,
# held to release 2.1's 72.2 mW, which is the unit's share of the chip's allowance
UNIT_POWER_REPORT ?= $(BUILD)/signoff/$(BANKED)/report.json
UNIT_POWER_LIMITS ?= signoff/$(TOP)_$(BANKED).limits.toml
UNIT_POWER_DEF ?= $(BANKED_PNR_DIR)/7_final.def
UNIT_POWER_MAX := 72.2
unit_power = python3 scripts/check_unit_power.py --report $(1) --limits $(UNIT_POWER_LIMITS) \
	--layout $(UNIT_POWER_DEF) --max $(UNIT_POWER_MAX)
.PHONY: check-unit-power check-unit-power-bad

check-unit-power: $(UNIT_POWER_REPORT) $(UNIT_POWER_DEF)
	$(call unit_power,$(UNIT_POWER_REPORT))

# The bad case is a report with 119.6 mW, over the bound with either release's macros
check-unit-power-bad: $(UNIT_POWER_DEF)
	@mkdir -p $(CHECK_DIR)
	@status=0; $(call unit_power,tests/cases/unit_power_bad/report.json) > $(CHECK_DIR)/unit_power_bad.log || status=$$?; \
	cat $(CHECK_DIR)/unit_power_bad.log; \
	test $$status -eq 1 || { echo "check-unit-power-bad: exit $$status, expected 1"; exit 1; }; \
	grep -q '^check_unit_power: FAIL unit power' $(CHECK_DIR)/unit_power_bad.log \
		&& echo "check-unit-power-bad: the higher figure fails as it must" \
		|| { echo "check-unit-power-bad: exit 1 without the expected failure"; exit 1; }

# Arrival of scan_en at every load of the final layout at SS, which no mode times because
# scan_en is a constant in each. The 1.2 GHz grade's window before the first capture pulse is
# 2.5 ns, and the check holds it to 2.0 ns.
SCAN_ENABLE_LAYOUT ?= $(PNR_DIR)/7_final.odb
SCAN_ENABLE_LIMIT ?= 2000
.PHONY: check-scan-enable check-scan-enable-bad

check-scan-enable: $(SCAN_ENABLE_LAYOUT)
	@mkdir -p $(CHECK_DIR)
	FLOW_REPORTS=$(CHECK_DIR) SCAN_ENABLE_LAYOUT=$(SCAN_ENABLE_LAYOUT) SCAN_ENABLE_LIMIT=$(SCAN_ENABLE_LIMIT) \
		$(PNR) scripts/check_scan_enable.tcl > $(CHECK_DIR)/scan_enable.log 2>&1 || true
	@grep '^check_scan_enable: [0-9]* endpoints' $(CHECK_DIR)/scan_enable.log | head -n 1
	@grep -q '^check_scan_enable: PASS' $(CHECK_DIR)/scan_enable.log \
		&& grep '^check_scan_enable: PASS' $(CHECK_DIR)/scan_enable.log \
		|| { grep '^check_scan_enable: FAIL' $(CHECK_DIR)/scan_enable.log || tail -n 5 $(CHECK_DIR)/scan_enable.log; \
			echo "check-scan-enable: FAILED, see $(CHECK_DIR)/scan_enable.log"; exit 1; }

# A limit of 10 ps must fail
check-scan-enable-bad: $(SCAN_ENABLE_LAYOUT)
	@mkdir -p $(CHECK_DIR)
	FLOW_REPORTS=$(CHECK_DIR) SCAN_ENABLE_LAYOUT=$(SCAN_ENABLE_LAYOUT) SCAN_ENABLE_LIMIT=10 \
		$(PNR) scripts/check_scan_enable.tcl > $(CHECK_DIR)/scan_enable_bad.log 2>&1 || true
	@grep -q '^check_scan_enable: FAIL latest arrival' $(CHECK_DIR)/scan_enable_bad.log \
		&& echo "check-scan-enable-bad: a 10 ps limit fails as it must" \
		|| { echo "check-scan-enable-bad: the 10 ps limit did not fail"; exit 1; }

# Small placement and routing pictures for the README, scaled down from the stages' own pictures
PICTURE := doc/images/caph_fxs_place.png
ROUTED_PICTURE := doc/images/caph_fxs_routed.png
# The labels stand where the fixed floorplan puts the units
OVERVIEW_PICTURE := doc/images/caph_fxs_overview.png

picture: $(PNR_DIR)/3_place.odb $(PNR_DIR)/7_final.odb
	@mkdir -p $(dir $(PICTURE))
	convert $(PNR_DIR)/3_place.png -resize 560x -colors 32 $(PICTURE)
	convert $(PNR_DIR)/7_final.png -resize 700x -colors 64 $(ROUTED_PICTURE)
	@echo "picture: $(PICTURE) and $(ROUTED_PICTURE) written from the stages' pictures"
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(PNR_DIR)/7_final_overview.png \
		openroad -gui -exit flow/overview_picture.tcl > $(PNR_DIR)/7_final_overview.log 2>&1
	convert $(PNR_DIR)/7_final_overview.png -resize 700x -colors 64 \
		-fill white -stroke black -strokewidth 1 -pointsize 20 -font DejaVu-Sans-Bold \
		-annotate +95+345 "row buffer (9 macros)" -annotate +520+150 "compactor" -annotate +425+230 "masks" \
		-annotate +220+520 "AHB registers" -annotate +30+465 "clock entry" \
		-stroke white -strokewidth 3 -draw "line 40,470 15,525" $(OVERVIEW_PICTURE)
	@echo "picture: $(OVERVIEW_PICTURE) written from the final layout, with the units labelled"

# marked_picture: the final layout in folder $(1) with the cells of PICTURE_MARKS $(2) marked,
# labelled with the convert options $(3), scaled into $(4); the full picture is $(1)/7_final_$(5).png
# picture_rings: options that draw a magenta ring of 14 pixels around each X,Y of $(1)
picture_rings = -fill none -stroke magenta -strokewidth 2 \
	$(foreach ring,$(1),-draw "circle $(ring) $(word 1,$(subst $(comma), ,$(ring)))$(comma)$(shell echo $$(( $(word 2,$(subst $(comma), ,$(ring))) + 14 )))")

define marked_picture
	@mkdir -p $(dir $(4))
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1)/7_final.def PICTURE_PNG=$(1)/7_final_$(5).png \
		PICTURE_MARKS="$(2)" openroad -gui -exit flow/marked_picture.tcl > $(1)/7_final_$(5).log 2>&1
	convert $(1)/7_final_$(5).png -resize 700x -colors 64 \
		-fill white -stroke black -strokewidth 1 -pointsize 20 -font DejaVu-Sans-Bold $(3) $(4)
endef

# The ECO's cells over the register block in release 1.1's final layout
ECO_PICTURE := doc/images/caph_fxs_eco1.png

eco1-picture: $(ECO_PNR_DIR)/7_final.def
	$(call marked_picture,$(ECO_PNR_DIR),u_regs.* 4 eco1* 0,-annotate +110+505 "ECO cells" -annotate +420+385 "AHB registers",$(ECO_PICTURE),eco1)
	@echo "picture: $(ECO_PICTURE) written from release 1.1's final layout"

.PHONY: eco1-picture

# Release 1.2's delay cells and its LVT leaf buffers in its final layout
POWER_PICTURE := doc/images/caph_fxs_power1.png

power1-picture: $(POWER_PNR_DIR)/7_final.def
	$(call marked_picture,$(POWER_PNR_DIR),clkbuf_leaf_* 2 hold* 0,-annotate +430+420 "delay cells: green" -annotate +430+450 "leaf buffers: cyan",$(POWER_PICTURE),power1)
	@echo "picture: $(POWER_PICTURE) written from release 1.2's final layout"

.PHONY: power1-picture

# Release 2.0's final layout with its spare cells and clock leaves marked, and its
# global-route congestion map, scaled down from the route stage's picture
COMPACT_PICTURE := doc/images/caph_fxs_compact.png
COMPACT_CONGESTION := doc/images/caph_fxs_compact_congestion.png

compact-picture: $(COMPACT_PNR_DIR)/7_final.def
	$(call marked_picture,$(COMPACT_PNR_DIR),clkbuf_leaf_* 2 spare_* 0,-annotate +450+60 "spare cells: green" -annotate +450+90 "leaf buffers: cyan",$(COMPACT_PICTURE),spares)
	convert $(COMPACT_PNR_DIR)/5_route_congestion.png -resize 560x $(COMPACT_CONGESTION)
	@echo "picture: $(COMPACT_PICTURE) and $(COMPACT_CONGESTION) written from release 2.0's layout"

.PHONY: compact-picture

# Release 3.0's final layout with its spare cells and clock leaves marked
FAST_PICTURE := doc/images/caph_fxs_fast.png

fast-picture: $(FAST_PNR_DIR)/7_final.def
	$(call marked_picture,$(FAST_PNR_DIR),clkbuf_leaf_* 2 spare_* 0,-annotate +450+60 "spare cells: green" -annotate +450+90 "leaf buffers: cyan",$(FAST_PICTURE),spares)
	@echo "picture: $(FAST_PICTURE) written from release 3.0's final layout"

.PHONY: fast-picture

# Release 4.0's final layout with its spare cells, the spares that the mends take and the clock
# leaves marked, and its congestion map
BANKED_PICTURE := doc/images/caph_fxs_banked.png
BANKED_CONGESTION := doc/images/caph_fxs_banked_congestion.png
# Rings around the three clusters of taken spares, in the picture's pixels
BANKED_RINGS := 354,433 189,448 50,394

banked-picture: $(BANKED_PNR_DIR)/7_final.def
	$(call marked_picture,$(BANKED_PNR_DIR),clkbuf_leaf_* 2 spare_* 0 $$(cat $(BANKED_PNR_DIR)/reports/mends_marks.txt),-annotate +450+60 "spare cells: green" \
		-annotate +450+90 "taken: magenta" -annotate +450+120 "leaf buffers: cyan" $(call picture_rings,$(BANKED_RINGS)),$(BANKED_PICTURE),spares)
	convert $(BANKED_PNR_DIR)/5_route_congestion.png -resize 560x $(BANKED_CONGESTION)
	@echo "picture: $(BANKED_PICTURE) and $(BANKED_CONGESTION) written from release 4.0's layout"

.PHONY: banked-picture

# Equivalence of the last netlist of the flow with the RTL
EQUIV_NETLIST ?= $(PNR_DIR)/3_place.v
EQUIV_DIR ?= $(BUILD)/equiv

equiv: $(EQUIV_NETLIST) $(SYNTH_DIR)/$(TOP).v
	$(EQUIV) $(EQUIV_NETLIST) $(SYNTH_DIR)/stages $(EQUIV_DIR) $(ACC_DEPTH) $(THREADS) $(RTL)

# Testbench runs, as the design description lists them
BENCH_DIR ?= $(BUILD)/bench
DESIGN_JSON ?= design.json
design_field = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))$(1)))')
BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
BENCH_MODELS ?= $(sort $(wildcard rtl/models/*.sv))
BENCH_SOURCES = $(call design_field,["files"]) $(BENCH_MODELS) $(call design_field,["bench"]["files"])
SIM_CACHE = $(BENCH_DIR)/cache
SIM_TIMESCALE = 1ns/1ps
# core_clk's period in the bench runs, in ns
BENCH_PERIOD ?= 1.0

bench: $(DESIGN_JSON)
	@mkdir -p $(BENCH_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt
	@failed=0; \
	while IFS= read -r run; do \
		name=$$(echo "$$run" | tr -d '+' | tr -c 'A-Za-z0-9=\n' '_'); \
		if $(SIM) $(BENCH_SOURCES) --top $(BENCH_TOP) $$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1 \
			&& tail -n 1 $(BENCH_DIR)/$$name.log | grep -qx 'BENCH PASS'; then \
			echo "bench: $$run passed"; \
		else \
			echo "bench: $$run FAILED, see $(BENCH_DIR)/$$name.log"; failed=$$((failed + 1)); \
		fi; \
	done < $(BENCH_DIR)/runs.txt; \
	if [ $$failed -gt 0 ]; then echo "bench: $$failed runs failed"; exit 1; fi
	@echo "bench: every run passed"

# Release 1.1: the change to revision 2 as an ECO on release 1.0
# The patches in eco/ are applied to a copy of the RTL and the testbench, and the
# copy gets a design description of its own. Release 1.0's sources stay as they are.
.PHONY: eco1-src eco1-synth eco1-bench

eco1-src: $(ECO_DESIGN)

$(ECO_SRC)/inputs.sha256: FORCE
	$(call stamp,$(RTL) $(sort $(wildcard rtl/models/*.sv tb/*.sv)) design.json $(ECO_PATCHES),patch -p1)

# Move every rtl/ and tb/ path of the description into the copy
$(ECO_DESIGN): $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; \
	done
	python3 -c 'import json, re, sys; text = open("design.json").read(); \
		print(re.sub(r"\"(rtl|tb)/", "\"$(ECO_SRC)/\\1/", text), end="")' > $@

# Synthesize the patched RTL with release 1.0's settings
eco1-synth: $(ECO_SYNTH_DIR)/$(TOP).v

# patched_synth_command and patched_synthesis: synthesis into folder $(1) of the patched
# sources $(2), whose copy's description is $(3), by the command that function $(4) gives
# (patched_synth_command where none is named)
patched_synth_command = $(SYNTH) out=$(1) acc_depth=$(ACC_DEPTH) threads=$(THREADS) \
	effort=$(SYNTH_EFFORT) sdc=$(MODE_SDC) $(2)

define patched_synthesis
$(1)/inputs.sha256: $(3) FORCE
	$$(call stamp,$(2) $$(SDC) tools/synth.tcl tools/tools.mk,$$(call $(or $(4),patched_synth_command),$(1),$(2)))

$(1)/$(TOP).v: $(1)/inputs.sha256
	rm -rf $$@ $(1)/stages
	$$(call $(or $(4),patched_synth_command),$(1),$(2)) 2>&1 | tee $(1)/synth.log
endef

$(eval $(call patched_synthesis,$(ECO_SYNTH_DIR),$(ECO_RTL),$(ECO_DESIGN)))

eco1-bench: $(ECO_DESIGN)
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(ECO_DESIGN) BENCH_DIR=$(ECO_DIR)/bench

# The ECO stage edits release 1.0's routed design, and the finish stage of release 1.0
# writes its final views beside it
.PHONY: eco1 eco1-final
eco1: $(ECO_PNR_DIR)/6_eco.odb
eco1-final: $(ECO_PNR_DIR)/7_final.odb

$(ECO_PNR_DIR)/6_eco.sha256: $(PNR_DIR)/7_final.odb $(ECO_SYNTH_DIR)/$(TOP).v FORCE
	$(call stamp,$< $(PNR_DIR)/7_final.def $(ECO_SYNTH_DIR)/$(TOP).v flow/eco1.tcl $(CLOCKED_SETTINGS) $(FLOW_SETTINGS) $(SDC),$(call eco_env,$<,6_eco) $(PNR) flow/eco1.tcl)

$(ECO_PNR_DIR)/6_eco.odb: $(ECO_PNR_DIR)/6_eco.sha256
	$(call eco_env,$(PNR_DIR)/7_final.odb,6_eco) $(PNR) -log $(ECO_PNR_DIR)/6_eco.log flow/eco1.tcl

$(ECO_PNR_DIR)/7_final.sha256: $(ECO_PNR_DIR)/6_eco.odb FORCE
	$(call stamp,$< $(basename $<).def flow/finish.tcl flow/picture.tcl scripts/merge_gds.py $(CLOCKED_SETTINGS) $(FLOW_SETTINGS) $(SDC),$(call eco_env,$<,7_final) $(PNR) flow/finish.tcl)

$(ECO_PNR_DIR)/7_final.odb: $(ECO_PNR_DIR)/7_final.sha256
	$(call eco_env,$(ECO_PNR_DIR)/6_eco.odb,7_final) $(PNR) -log $(ECO_PNR_DIR)/7_final.log flow/finish.tcl

$(ECO_PNR_DIR)/6_eco.def: $(ECO_PNR_DIR)/6_eco.odb
	@test -f $@ || { echo "layout: $@ was not written by its stage"; exit 1; }

$(addprefix $(ECO_PNR_DIR)/7_final.,def v gds spef): $(ECO_PNR_DIR)/7_final.odb
	@test -f $@ || { echo "layout: $@ was not written by its stage"; exit 1; }

# The scan chains are release 1.0's, since the ECO adds and moves no register
# The scan stage writes release 1.0's chains beside its placement
$(PNR_DIR)/scan_chains.json: $(PNR_DIR)/3_place.odb
	@test -f $@ || { echo "layout: $@ was not written by the placement stage"; exit 1; }

$(ECO_PNR_DIR)/scan_chains.json: $(PNR_DIR)/scan_chains.json
	@mkdir -p $(@D)
	cp $< $@

# The frozen table of the ECO's sign-off names each gate that the ECO removed
# make eco1-frozen renews the committed copy after a change to the ECO, and the
# sign-off compares that copy with the one built.
ECO_FROZEN := signoff/caph_fxs_eco1.frozen.toml

$(ECO_PNR_DIR)/frozen.toml: $(ECO_PNR_DIR)/6_eco.odb scripts/frozen_table.py
	python3 scripts/frozen_table.py --removed $(ECO_PNR_DIR)/reports/eco1_removed.txt \
		--start $(PNR_DIR)/7_final.def > $@

.PHONY: eco1-frozen
eco1-frozen: $(ECO_PNR_DIR)/frozen.toml
	cp $< $(ECO_FROZEN)

# Release 1.2: power recovery on release 1.1's routed design
# The power stage changes sizes and thresholds and removes hold buffers that no check
# needs, and release 1.0's finish stage writes the final views beside the others.
.PHONY: power1 power1-final power1-frozen power1-report
power1: $(POWER_PNR_DIR)/6_power.odb
power1-final: $(POWER_PNR_DIR)/7_final.odb

$(POWER_PNR_DIR)/6_power.sha256: $(ECO_PNR_DIR)/7_final.odb FORCE
	$(call stamp,$< $(ECO_PNR_DIR)/7_final.def $(ECO_PNR_DIR)/7_final.spef flow/power1.tcl $(PNR_TRIAL_HOOKS) $(CLOCKED_SETTINGS) $(FLOW_SETTINGS) $(SDC),$(call power_env,$<,6_power) $(PNR) flow/power1.tcl)

$(POWER_PNR_DIR)/6_power.odb: $(POWER_PNR_DIR)/6_power.sha256
	$(call power_env,$(ECO_PNR_DIR)/7_final.odb,6_power) $(PNR) -log $(POWER_PNR_DIR)/6_power.log flow/power1.tcl

$(POWER_PNR_DIR)/7_final.sha256: $(POWER_PNR_DIR)/6_power.odb FORCE
	$(call stamp,$< $(basename $<).def flow/finish.tcl flow/picture.tcl scripts/merge_gds.py $(CLOCKED_SETTINGS) $(FLOW_SETTINGS) $(SDC),$(call power_env,$<,7_final) $(PNR) flow/finish.tcl)

$(POWER_PNR_DIR)/7_final.odb: $(POWER_PNR_DIR)/7_final.sha256
	$(call power_env,$(POWER_PNR_DIR)/6_power.odb,7_final) $(PNR) -log $(POWER_PNR_DIR)/7_final.log flow/finish.tcl

$(POWER_PNR_DIR)/6_power.def: $(POWER_PNR_DIR)/6_power.odb
	@test -f $@ || { echo "layout: $@ was not written by its stage"; exit 1; }

$(addprefix $(POWER_PNR_DIR)/7_final.,def v gds spef): $(POWER_PNR_DIR)/7_final.odb
	@test -f $@ || { echo "layout: $@ was not written by its stage"; exit 1; }

# The scan chains are release 1.0's, since no register is added, moved or rewired
$(POWER_PNR_DIR)/scan_chains.json: $(ECO_PNR_DIR)/scan_chains.json
	@mkdir -p $(@D)
	cp $< $@

# The frozen table of release 1.2 names each buffer that the power stage removed
POWER_FROZEN := signoff/caph_fxs_power1.frozen.toml

$(POWER_PNR_DIR)/frozen.toml: $(POWER_PNR_DIR)/6_power.odb scripts/frozen_table.py
	python3 scripts/frozen_table.py --kind power1 --removed $(POWER_PNR_DIR)/reports/power1_removed.txt \
		--start $(ECO_PNR_DIR)/7_final.def > $@

power1-frozen: $(POWER_PNR_DIR)/frozen.toml
	cp $< $(POWER_FROZEN)

# Standard-cell power of releases 1.1 and 1.2 by group, kind and threshold class, from
# the power tables of their last sign-off runs (make signoff)
power1-report:
	python3 scripts/power_report.py --table $(ECO_SIGNOFF_OUT)/power/instances.tsv \
		--after $(POWER_SIGNOFF_OUT)/power/instances.tsv --netlist $(ECO_PNR_DIR)/7_final.v \
		| tee $(POWER_DIR)/power_report.txt

# Release 2.0: the compact derivative of revision 2
# A new layout from synthesis on, of release 1.1's patched sources with release 1.0's sizing
# parameter, constraints and synthesis settings, on an outline of its own. The same stage
# scripts run with the derivative's settings file, which the stages read through FLOW_PLAN.
.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-route compact-final
compact-synth: $(COMPACT_SYNTH_DIR)/$(TOP).v

$(eval $(call patched_synthesis,$(COMPACT_SYNTH_DIR),$(ECO_RTL),$(ECO_DESIGN)))

# compact_stage: stage $(2) of the derivative, run by script $(3) on stage $(1), whose
# stamp also hashes the files $(4)
define compact_stage
$(COMPACT_PNR_DIR)/$(2).sha256: $(if $(filter none,$(1)),$(COMPACT_SYNTH_DIR)/$(TOP).v,$(COMPACT_PNR_DIR)/$(1).odb) FORCE
	$$(call stamp,$$< $(if $(filter none,$(1)),,$(COMPACT_PNR_DIR)/$(1).def) $(3) $(4) $$(COMPACT_PLAN) $$(FLOW_SETTINGS) $$(SDC),$$(call compact_env,$(1),$(2)) $$(PNR) $(3))

$(COMPACT_PNR_DIR)/$(2).odb: $(COMPACT_PNR_DIR)/$(2).sha256
	$$(call compact_env,$(1),$(2)) $$(PNR) -log $(COMPACT_PNR_DIR)/$(2).log $(3)

$(COMPACT_PNR_DIR)/$(2).def $(COMPACT_PNR_DIR)/$(2).v: $(COMPACT_PNR_DIR)/$(2).odb
	@test -f $$@ || { echo "layout: $$@ was not written by its stage"; exit 1; }
endef

$(eval $(call compact_stage,none,1_floorplan,flow/floorplan.tcl,))
$(eval $(call compact_stage,1_floorplan,2_scan,flow/scan.tcl,))
$(eval $(call compact_stage,2_scan,3_place,flow/place.tcl,flow/picture.tcl $(PNR_HOOKS)))
$(eval $(call compact_stage,3_place,4_cts,flow/cts.tcl,flow/clock_picture.tcl $(CLOCKED_SETTINGS)))
$(eval $(call compact_stage,4_cts,5_route,flow/route.tcl,scripts/congestion_map.py $(CLOCKED_SETTINGS)))
$(eval $(call compact_stage,5_route,6_eco,flow/eco.tcl,$(CLOCKED_SETTINGS)))
$(eval $(call compact_stage,6_eco,7_final,flow/finish.tcl,flow/picture.tcl scripts/merge_gds.py $(CLOCKED_SETTINGS)))

compact-floorplan: $(COMPACT_PNR_DIR)/1_floorplan.odb
compact-place: $(COMPACT_PNR_DIR)/3_place.odb
compact-cts: $(COMPACT_PNR_DIR)/4_cts.odb
compact-route: $(COMPACT_PNR_DIR)/5_route.odb
compact-final: $(COMPACT_PNR_DIR)/7_final.odb

$(addprefix $(COMPACT_PNR_DIR)/7_final.,gds spef): $(COMPACT_PNR_DIR)/7_final.odb
	@test -f $@ || { echo "layout: $@ was not written by its stage"; exit 1; }

# The derivative's power feed points, under its own bumps, as its floorplan writes them
# make compact-feed renews the committed copy after a change to the floorplan, and the
# sign-off compares that copy with the one built.
COMPACT_FEED := signoff/$(TOP)_$(COMPACT).power_feed.toml

$(COMPACT_PNR_DIR)/power_feed.toml: $(COMPACT_PNR_DIR)/1_floorplan.odb
	{ echo "# Caph-FXS release 2.0 power feed points, written by make from the floorplan stage's report"; \
	  echo; echo "[power]"; cat $(COMPACT_PNR_DIR)/reports/power_sources.toml; } > $@

.PHONY: compact-feed
compact-feed: $(COMPACT_PNR_DIR)/power_feed.toml
	cp $< $(COMPACT_FEED)

# Floorplan, equivalence and early sign-off of the derivative's placed design
.PHONY: compact-check-floorplan compact-equiv compact-early
compact-check-floorplan: $(COMPACT_PNR_DIR)/3_place.def
	$(MAKE) --no-print-directory check-floorplan $(COMPACT_CHECK_VARS)

compact-equiv: $(COMPACT_PNR_DIR)/3_place.v $(COMPACT_SYNTH_DIR)/$(TOP).v
	$(EQUIV) $(COMPACT_PNR_DIR)/3_place.v $(COMPACT_SYNTH_DIR)/stages $(COMPACT_DIR)/equiv $(ACC_DEPTH) $(THREADS) $(ECO_RTL)

compact-early: $(COMPACT_PNR_DIR)/3_place.odb $(COMPACT_PNR_DIR)/power_feed.toml
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_PNR_DIR)/3_place.def --out $(BUILD)/signoff/$(COMPACT)_early -j $(THREADS)

# The scan stage writes the derivative's own chains beside its placement
$(COMPACT_PNR_DIR)/scan_chains.json: $(COMPACT_PNR_DIR)/3_place.odb
	@test -f $@ || { echo "layout: $@ was not written by the placement stage"; exit 1; }

# Release 2.1: revision 3 as a metal-only ECO on release 2.0
# Revision 3's patches in eco/rev3/ are applied to a copy of release 1.1's patched sources,
# which get a design description of their own whose runs also take revision 3's tests.
.PHONY: metal1-src metal1-synth metal1-bench metal1-equiv

metal1-src: $(METAL_DESIGN)

$(METAL_SRC)/inputs.sha256: $(ECO_DESIGN) FORCE
	$(call stamp,$(ECO_RTL) $(sort $(wildcard $(ECO_SRC)/tb/*.sv)) $(ECO_DESIGN) $(METAL_PATCHES),patch -p1 $(METAL_BENCH_RUNS))

$(METAL_DESIGN): $(METAL_SRC)/inputs.sha256
	rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do \
		echo "metal1: applying $$patch"; patch -p1 -s --no-backup-if-mismatch -d $(METAL_SRC) < $$patch; \
	done
	python3 -c 'import json, sys; text = open("$(ECO_DESIGN)").read().replace("$(ECO_SRC)/", "$(METAL_SRC)/"); \
		d = json.loads(text); runs = d["bench"]["plusargs"]; hosts = dict(pair.split(":") for pair in sys.argv[1:]); \
		assert all("+test=" + host in runs for host in hosts), "a host run is missing"; \
		d["bench"]["plusargs"] = [run + " +then=" + hosts[run[6:]] if run[6:] in hosts else run for run in runs]; \
		print(json.dumps(d, indent=2))' \
		$(METAL_BENCH_RUNS) > $@

# Synthesis of revision 3 with release 1.0's settings: the reference of the ECO's equivalence,
# which is not laid out
metal1-synth: $(METAL_SYNTH_DIR)/$(TOP).v

$(eval $(call patched_synthesis,$(METAL_SYNTH_DIR),$(METAL_RTL),$(METAL_DESIGN)))

metal1-bench: $(METAL_DESIGN)
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(METAL_DESIGN) BENCH_DIR=$(METAL_DIR)/bench

# Equivalence of revision 3's synthesis with its RTL
metal1-equiv: $(METAL_SYNTH_DIR)/$(TOP).v
	$(EQUIV) $(METAL_SYNTH_DIR)/$(TOP).v $(METAL_SYNTH_DIR)/stages $(METAL_DIR)/equiv $(ACC_DEPTH) $(THREADS) $(METAL_RTL)

# Mask list of release 2.1 against release 2.0
# The metal-only ECO may change M1 to M4 and the vias between them, and nothing else.
# The check reads both layouts as make left them and never rebuilds them.
MASK_BEFORE ?= $(COMPACT_PNR_DIR)/7_final.gds
MASK_AFTER ?= $(METAL_PNR_DIR)/7_final.gds
MASK_REPORT ?= $(METAL_DIR)/mask_list.txt
MASK_ALLOWED := M1,V1,M2,V2,M3,V3,M4
MASK_BAD_DIR ?= $(METAL_DIR)/mask_list_bad
mask_list = $(PYTHON_EXE) scripts/mask_list.py --top $(TOP) --allowed $(MASK_ALLOWED) \
	--layer-map $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --threads $(THREADS)

mask-list:
	@mkdir -p $(dir $(MASK_REPORT))
	$(mask_list) --before $(MASK_BEFORE) --after $(MASK_AFTER) --report $(MASK_REPORT)

# The bad case is MASK_BEFORE with one logic cell moved by a site, which must fail on its
# base layers and not only on M1
mask-list-bad:
	@mkdir -p $(MASK_BAD_DIR)
	$(PYTHON_EXE) tests/cases/mask_moved_cell.py --gds $(MASK_BEFORE) --top $(TOP) --out $(MASK_BAD_DIR)/moved_cell.gds
	@status=0; $(mask_list) --before $(MASK_BEFORE) --after $(MASK_BAD_DIR)/moved_cell.gds \
		--report $(MASK_BAD_DIR)/mask_list.txt > $(MASK_BAD_DIR)/mask_list.log 2>&1 || status=$$?; \
	grep '^FAIL' $(MASK_BAD_DIR)/mask_list.log || true; \
	test $$status -eq 1 || { echo "mask-list-bad: exit $$status, expected 1"; exit 1; }; \
	grep -qE '^FAIL (well|fin|Gate|Dummy|GCut|Active|Nselect|Pselect|LIG|LISD|SDT|BOUNDARY) ' $(MASK_BAD_DIR)/mask_list.log \
		&& echo "mask-list-bad: the moved cell fails on its base layers" \
		|| { echo "mask-list-bad: exit 1 without a failure on a base layer"; exit 1; }

.PHONY: mask-list mask-list-bad

# The ECO stage rewires release 2.0's spares on its final database, and the finish stage
# writes the final views beside it
.PHONY: metal1 metal1-final metal1-picture
metal1: $(METAL_PNR_DIR)/6_metal.odb
metal1-final: $(METAL_PNR_DIR)/7_final.odb

$(METAL_PNR_DIR)/6_metal.sha256: $(COMPACT_PNR_DIR)/7_final.odb FORCE
	$(call stamp,$< $(COMPACT_PNR_DIR)/7_final.def $(METAL_CHANGES) $(METAL_REGISTERS) flow/spare_eco.tcl $(PNR_METAL_HOOKS) $(COMPACT_PLAN) $(CLOCKED_SETTINGS) $(FLOW_SETTINGS) $(SDC),$(call metal_env,$<,6_metal) $(PNR) flow/spare_eco.tcl)

$(METAL_PNR_DIR)/6_metal.odb: $(METAL_PNR_DIR)/6_metal.sha256
	$(call metal_env,$(COMPACT_PNR_DIR)/7_final.odb,6_metal) $(PNR) -log $(METAL_PNR_DIR)/6_metal.log flow/spare_eco.tcl

$(METAL_PNR_DIR)/7_final.sha256: $(METAL_PNR_DIR)/6_metal.odb FORCE
	$(call stamp,$< $(basename $<).def flow/finish.tcl flow/picture.tcl scripts/merge_gds.py $(COMPACT_PLAN) $(CLOCKED_SETTINGS) $(FLOW_SETTINGS) $(SDC),$(call metal_env,$<,7_final) $(PNR) flow/finish.tcl)

$(METAL_PNR_DIR)/7_final.odb: $(METAL_PNR_DIR)/7_final.sha256
	$(call metal_env,$(METAL_PNR_DIR)/6_metal.odb,7_final) $(PNR) -log $(METAL_PNR_DIR)/7_final.log flow/finish.tcl

$(METAL_PNR_DIR)/6_metal.def $(METAL_PNR_DIR)/6_metal.v: $(METAL_PNR_DIR)/6_metal.odb
	@test -f $@ || { echo "layout: $@ was not written by its stage"; exit 1; }

$(addprefix $(METAL_PNR_DIR)/7_final.,def v gds spef): $(METAL_PNR_DIR)/7_final.odb
	@test -f $@ || { echo "layout: $@ was not written by its stage"; exit 1; }

# The scan chains are release 2.0's, since no register is added, moved or rewired into a chain
$(METAL_PNR_DIR)/scan_chains.json: $(COMPACT_PNR_DIR)/scan_chains.json
	@mkdir -p $(@D)
	cp $< $@

# Release 2.1's final layout with the spare cells that it takes marked among the others
# The rings stand on the nine clusters of the change list, at 4.58 pixels per um.
METAL_PICTURE := doc/images/caph_fxs_metal1.png
METAL_RINGS := 296,445 338,418 246,418 246,445 246,391 154,418 154,345 154,491 63,418
METAL_PICTURE_OPTIONS = -annotate +450+60 "spare cells: green" -annotate +450+90 "taken: magenta" \
	$(call picture_rings,$(METAL_RINGS))

metal1-picture: $(METAL_PNR_DIR)/7_final.def
	$(call marked_picture,$(METAL_PNR_DIR),spare_* 0 $$(cat $(METAL_PNR_DIR)/reports/metal1_marks.txt),$(METAL_PICTURE_OPTIONS),$(METAL_PICTURE),metal1)
	@echo "picture: $(METAL_PICTURE) written from release 2.1's final layout"

# Release 3.0: the 1.2 GHz speed grade of revision 3, laid out anew
# Revision 3's patched copy, with the grade's own RTL patches from eco/fast/ on top, is
# synthesized and laid out with core_clk at 833 ps by the same stage scripts, with the
# grade's settings file. The bench runs take the grade's period.
.PHONY: fast-src fast-synth fast-bench fast-equiv

fast-src: $(FAST_DESIGN)

$(FAST_SRC)/inputs.sha256: $(METAL_DESIGN) FORCE
	$(call stamp,$(METAL_RTL) $(sort $(wildcard $(METAL_SRC)/tb/*.sv)) $(METAL_DESIGN) $(FAST_PATCHES),patch -p1 period $(FAST_BENCH_PERIOD))

$(FAST_DESIGN): $(FAST_SRC)/inputs.sha256
	rm -rf $(FAST_SRC)/rtl $(FAST_SRC)/tb
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(FAST_SRC)/
	for patch in $(FAST_PATCHES); do \
		echo "fast: applying $$patch"; patch -p1 -s --no-backup-if-mismatch -d $(FAST_SRC) < $$patch; \
	done
	python3 -c 'import json, sys; d = json.loads(open("$(METAL_DESIGN)").read().replace("$(METAL_SRC)/", "$(FAST_SRC)/")); \
		d["bench"]["plusargs"] = [run + " +period_ns=$(FAST_BENCH_PERIOD)" for run in d["bench"]["plusargs"]]; \
		[clock.update(period_ns=$(FAST_BENCH_PERIOD), target_ns=$(FAST_BENCH_PERIOD)) for clock in d["clocks"] if clock["port"] == "core_clk"]; \
		print(json.dumps(d, indent=2))' > $@

# Synthesis of the grade with release 1.0's settings and core_clk at the grade's period
fast_synth_command = CORE_CLK_PERIOD_PS=$(FAST_PERIOD_PS) $(SYNTH) out=$(FAST_SYNTH_DIR) acc_depth=$(FAST_ACC_DEPTH) \
	threads=$(THREADS) effort=$(SYNTH_EFFORT) sdc=$(MODE_SDC) $(FAST_RTL)

fast-synth: $(FAST_SYNTH_DIR)/$(TOP).v

$(FAST_SYNTH_DIR)/inputs.sha256: $(FAST_DESIGN) FORCE
	$(call stamp,$(FAST_RTL) $(SDC) tools/synth.tcl tools/tools.mk,$(fast_synth_command))

$(FAST_SYNTH_DIR)/$(TOP).v: $(FAST_SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(FAST_SYNTH_DIR)/stages
	$(fast_synth_command) 2>&1 | tee $(FAST_SYNTH_DIR)/synth.log

# fast_stage: stage $(2) of the grade, run by script $(3) on stage $(1), whose stamp also
# hashes the files $(4)
define fast_stage
$(FAST_PNR_DIR)/$(2).sha256: $(if $(filter none,$(1)),$(FAST_SYNTH_DIR)/$(TOP).v,$(FAST_PNR_DIR)/$(1).odb) FORCE
	$$(call stamp,$$< $(if $(filter none,$(1)),,$(FAST_PNR_DIR)/$(1).def) $(3) $(4) $$(FAST_PLAN) $$(FLOW_SETTINGS) $$(SDC),$$(call fast_env,$(1),$(2)) $$(PNR) $(3))

$(FAST_PNR_DIR)/$(2).odb: $(FAST_PNR_DIR)/$(2).sha256
	$$(call fast_env,$(1),$(2)) $$(PNR) -log $(FAST_PNR_DIR)/$(2).log $(3)

$(FAST_PNR_DIR)/$(2).def $(FAST_PNR_DIR)/$(2).v: $(FAST_PNR_DIR)/$(2).odb
	@test -f $$@ || { echo "layout: $$@ was not written by its stage"; exit 1; }
endef

$(eval $(call fast_stage,none,1_floorplan,flow/floorplan.tcl,))
$(eval $(call fast_stage,1_floorplan,2_scan,flow/scan.tcl,))
$(eval $(call fast_stage,2_scan,3_place,flow/place.tcl,flow/picture.tcl $(PNR_HOOKS)))
$(eval $(call fast_stage,3_place,4_cts,flow/cts.tcl,flow/clock_picture.tcl $(CLOCKED_SETTINGS)))
$(eval $(call fast_stage,4_cts,5_route,flow/route.tcl,scripts/congestion_map.py $(CLOCKED_SETTINGS)))
$(eval $(call fast_stage,5_route,6_eco,flow/eco.tcl,$(CLOCKED_SETTINGS)))
$(eval $(call fast_stage,6_eco,6_clock,flow/clock_pins.tcl,flow/routed_edits.tcl $(CLOCKED_SETTINGS)))
$(eval $(call fast_stage,6_clock,7_final,flow/finish.tcl,flow/picture.tcl scripts/merge_gds.py $(CLOCKED_SETTINGS)))

.PHONY: fast-floorplan fast-place fast-cts fast-route fast-eco fast-clock fast-final
fast-floorplan: $(FAST_PNR_DIR)/1_floorplan.odb
fast-place: $(FAST_PNR_DIR)/3_place.odb
fast-cts: $(FAST_PNR_DIR)/4_cts.odb
fast-route: $(FAST_PNR_DIR)/5_route.odb
fast-eco: $(FAST_PNR_DIR)/6_eco.odb
fast-clock: $(FAST_PNR_DIR)/6_clock.odb
fast-final: $(FAST_PNR_DIR)/7_final.odb

$(addprefix $(FAST_PNR_DIR)/7_final.,gds spef): $(FAST_PNR_DIR)/7_final.odb
	@test -f $@ || { echo "layout: $@ was not written by its stage"; exit 1; }

# The trial places the grade's first synthesis on release 1.0's outline and settings, to
# sort its failing paths by cause before the RTL and the outline are fixed
.PHONY: fast-trial
fast-trial:
	$(MAKE) --no-print-directory fast-place FAST_PNR_DIR=$(FAST_DIR)/trial FAST_PLAN=flow/plans/fast_trial.tcl

# The grade's power feed points, under its own bumps, as its floorplan writes them
FAST_FEED := signoff/$(TOP)_$(FAST).power_feed.toml

$(FAST_PNR_DIR)/power_feed.toml: $(FAST_PNR_DIR)/1_floorplan.odb
	{ echo "# Caph-FXS release 3.0 power feed points, written by make from the floorplan stage's report"; \
	  echo; echo "[power]"; cat $(FAST_PNR_DIR)/reports/power_sources.toml; } > $@

.PHONY: fast-feed
fast-feed: $(FAST_PNR_DIR)/power_feed.toml
	cp $< $(FAST_FEED)

# The scan stage writes the grade's own chains beside its placement
$(FAST_PNR_DIR)/scan_chains.json: $(FAST_PNR_DIR)/3_place.odb
	@test -f $@ || { echo "layout: $@ was not written by the placement stage"; exit 1; }

# Floorplan, equivalence and early sign-off of the grade's placed design
.PHONY: fast-check-floorplan fast-equiv fast-early
fast-check-floorplan: $(FAST_PNR_DIR)/3_place.def
	$(MAKE) --no-print-directory check-floorplan $(FAST_CHECK_VARS)

# The spare-cell and scan items again on the grade's final layout, with the clock, hold and
# repair cells that the stages after placement add
.PHONY: fast-check-floorplan-final
fast-check-floorplan-final: $(FAST_PNR_DIR)/7_final.def
	$(MAKE) --no-print-directory check-floorplan $(FAST_CHECK_VARS) FLOORPLAN_DEF=$(FAST_PNR_DIR)/7_final.def \
		FLOORPLAN_ARGS="--items final"

# Fan-out cones of named delay cells in the grade's routed database, with the hold slack at FF
# and the setup slack at SS of every register or port they reach
HOLD_CELLS ?= hold9592 hold10836
.PHONY: fast-hold-cell-loads
fast-hold-cell-loads: $(FAST_PNR_DIR)/7_final.odb $(FAST_PNR_DIR)/7_final.spef
	@mkdir -p $(FAST_DIR)/check
	$(call fast_env,7_final,hold_cells) FLOW_REPORTS=$(FAST_DIR)/check HOLD_CELLS="$(HOLD_CELLS)" \
		$(PNR) scripts/hold_cell_loads.tcl 2>&1 | tee $(FAST_DIR)/check/hold_cell_loads.log

fast-equiv: $(FAST_PNR_DIR)/3_place.v $(FAST_SYNTH_DIR)/$(TOP).v
	$(EQUIV) $(FAST_PNR_DIR)/3_place.v $(FAST_SYNTH_DIR)/stages $(FAST_DIR)/equiv $(FAST_ACC_DEPTH) $(THREADS) $(FAST_RTL)

fast-early: $(FAST_PNR_DIR)/3_place.odb $(FAST_PNR_DIR)/power_feed.toml
	signoff run $(FAST_CONFIG) --early $(FAST_PNR_DIR)/3_place.def --out $(BUILD)/signoff/$(FAST)_early -j $(THREADS)

fast-bench: $(FAST_DESIGN)
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(FAST_DESIGN) BENCH_DIR=$(FAST_DIR)/bench BENCH_PERIOD=$(FAST_BENCH_PERIOD)

# Release 4.0: the derivative with 64-word register files
# Revision 3's patched copy takes the banked RAM wrapper in place of the 128-word one, and
# its description names the 64-word macro. The row buffer above the wrapper is unchanged.
.PHONY: banked-src banked-synth banked-bench banked-equiv banked-synth-equiv

banked-src: $(BANKED_DESIGN)

$(BANKED_SRC)/inputs.sha256: $(METAL_DESIGN) FORCE
	$(call stamp,$(METAL_RTL) $(sort $(wildcard $(METAL_SRC)/tb/*.sv)) $(METAL_DESIGN) $(BANKED_WRAPPER),copy $(BANKED_MACROS))

$(BANKED_DESIGN): $(BANKED_SRC)/inputs.sha256
	rm -rf $(BANKED_SRC)/rtl $(BANKED_SRC)/tb
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(BANKED_SRC)/
	cp $(BANKED_WRAPPER) $(BANKED_SRC)/rtl/ram_2c_128x64.sv
	python3 -c 'import json, sys; d = json.loads(open("$(METAL_DESIGN)").read().replace("$(METAL_SRC)/", "$(BANKED_SRC)/")); \
		d["macros"] = sys.argv[1:]; print(json.dumps(d, indent=2))' $(BANKED_MACROS) > $@

# The laid-out RTL, without the testbench, which the mended copy alone serves
$(BANKED_BASE_SRC)/inputs.sha256: $(ECO_DESIGN) FORCE
	$(call stamp,$(ECO_RTL) $(BANKED_BASE_PATCHES) $(BANKED_WRAPPER),patch -p1 copy)

$(BANKED_BASE_SRC)/rtl.done: $(BANKED_BASE_SRC)/inputs.sha256
	rm -rf $(BANKED_BASE_SRC)/rtl
	cp -r $(ECO_SRC)/rtl $(BANKED_BASE_SRC)/
	for patch in $(BANKED_BASE_PATCHES); do \
		echo "banked: applying $$patch"; patch -p1 -s --no-backup-if-mismatch -d $(BANKED_BASE_SRC) < $$patch; \
	done
	cp $(BANKED_WRAPPER) $(BANKED_BASE_SRC)/rtl/ram_2c_128x64.sv
	touch $@

# banked_synth_command: synthesis into folder $(1) of sources $(2) with the 64-word macro
banked_synth_command = ROW_MACRO=fakeregfile_64x64 $(SYNTH) out=$(1) acc_depth=$(ACC_DEPTH) threads=$(THREADS) \
	effort=$(SYNTH_EFFORT) sdc=$(MODE_SDC) macros=$(subst $(eval) ,$(comma),$(BANKED_MACROS)) $(2)

$(eval $(call patched_synthesis,$(BANKED_SYNTH_DIR),$(BANKED_RTL),$(BANKED_DESIGN),banked_synth_command))
$(eval $(call patched_synthesis,$(BANKED_BASE_SYNTH_DIR),$(BANKED_BASE_RTL),$(BANKED_BASE_SRC)/rtl.done,banked_synth_command))

.PHONY: banked-base-synth
banked-synth: $(BANKED_SYNTH_DIR)/$(TOP).v
banked-base-synth: $(BANKED_BASE_SYNTH_DIR)/$(TOP).v

# banked_stage: stage $(2) of release 4.0, run by script $(3) on stage $(1), whose stamp also
# covers the files $(4)
define banked_stage
$(BANKED_PNR_DIR)/$(2).sha256: $(if $(filter none,$(1)),$(BANKED_BASE_SYNTH_DIR)/$(TOP).v,$(BANKED_PNR_DIR)/$(1).odb) FORCE
	$$(call stamp,$$< $(if $(filter none,$(1)),,$(BANKED_PNR_DIR)/$(1).def) $(3) $(4) $$(BANKED_PLAN) $$(FLOW_SETTINGS) $$(SDC),$$(call banked_env,$(1),$(2)) $$(PNR) $(3))

$(BANKED_PNR_DIR)/$(2).odb: $(BANKED_PNR_DIR)/$(2).sha256
	$$(call banked_env,$(1),$(2)) $$(PNR) -log $(BANKED_PNR_DIR)/$(2).log $(3)

$(BANKED_PNR_DIR)/$(2).def $(BANKED_PNR_DIR)/$(2).v: $(BANKED_PNR_DIR)/$(2).odb
	@test -f $$@ || { echo "layout: $$@ was not written by its stage"; exit 1; }
endef

$(eval $(call banked_stage,none,1_floorplan,flow/floorplan.tcl,))
$(eval $(call banked_stage,1_floorplan,2_scan,flow/scan.tcl,))
$(eval $(call banked_stage,2_scan,3_place,flow/place.tcl,flow/picture.tcl $(PNR_HOOKS)))
$(eval $(call banked_stage,3_place,4_cts,flow/cts.tcl,flow/clock_picture.tcl $(CLOCKED_SETTINGS)))
$(eval $(call banked_stage,4_cts,5_route,flow/route.tcl,scripts/congestion_map.py $(CLOCKED_SETTINGS)))
$(eval $(call banked_stage,5_route,6_eco,flow/eco.tcl,$(CLOCKED_SETTINGS)))
$(eval $(call banked_stage,6_eco,6_mends,flow/spare_eco.tcl,$(BANKED_CHANGES) $(BANKED_REGISTERS) $(PNR_METAL_HOOKS) $(CLOCKED_SETTINGS)))
$(eval $(call banked_stage,6_mends,7_final,flow/finish.tcl,flow/picture.tcl scripts/merge_gds.py $(CLOCKED_SETTINGS)))

.PHONY: banked-floorplan banked-place banked-cts banked-route banked-eco banked-mends banked-final
banked-floorplan: $(BANKED_PNR_DIR)/1_floorplan.odb
banked-place: $(BANKED_PNR_DIR)/3_place.odb
banked-cts: $(BANKED_PNR_DIR)/4_cts.odb
banked-route: $(BANKED_PNR_DIR)/5_route.odb
banked-eco: $(BANKED_PNR_DIR)/6_eco.odb
banked-mends: $(BANKED_PNR_DIR)/6_mends.odb
banked-final: $(BANKED_PNR_DIR)/7_final.odb

$(addprefix $(BANKED_PNR_DIR)/7_final.,gds spef): $(BANKED_PNR_DIR)/7_final.odb
	@test -f $@ || { echo "layout: $@ was not written by its stage"; exit 1; }

# Release 4.0's power feed points, under its own bumps, as its floorplan writes them
BANKED_FEED := signoff/$(TOP)_$(BANKED).power_feed.toml

$(BANKED_PNR_DIR)/power_feed.toml: $(BANKED_PNR_DIR)/1_floorplan.odb
	{ echo "# Caph-FXS release 4.0 power feed points, written by make from the floorplan stage's report"; \
	  echo; echo "[power]"; cat $(BANKED_PNR_DIR)/reports/power_sources.toml; } > $@

.PHONY: banked-feed
banked-feed: $(BANKED_PNR_DIR)/power_feed.toml
	cp $< $(BANKED_FEED)

# The scan stage writes release 4.0's own chains beside its placement
$(BANKED_PNR_DIR)/scan_chains.json: $(BANKED_PNR_DIR)/3_place.odb
	@test -f $@ || { echo "layout: $@ was not written by the placement stage"; exit 1; }

# Floorplan and clock checks of release 4.0. The floorplan items run on its floorplan alone
# before the placement and the chains exist.
# The spare-cell and scan items again on release 4.0's final layout, with the spares that the mends take
.PHONY: banked-check-floorplan-final
banked-check-floorplan-final: $(BANKED_PNR_DIR)/7_final.def
	$(MAKE) --no-print-directory check-floorplan $(BANKED_CHECK_VARS) FLOORPLAN_DEF=$(BANKED_PNR_DIR)/7_final.def \
		FLOORPLAN_ARGS="--items final --spare-changes $(BANKED_CHANGES)"

.PHONY: banked-check-floorplan banked-check-floorplan-start banked-check-clocks banked-check-clocks-bad-macro
banked-check-floorplan-start: $(BANKED_PNR_DIR)/1_floorplan.def
	$(MAKE) --no-print-directory check-floorplan $(BANKED_CHECK_VARS) FLOORPLAN_DEF=$< FLOORPLAN_ARGS="--items floorplan"

banked-check-floorplan: $(BANKED_PNR_DIR)/3_place.def $(BANKED_PNR_DIR)/scan_chains.json
	$(MAKE) --no-print-directory check-floorplan $(BANKED_CHECK_VARS)

banked-check-clocks banked-check-clocks-bad-macro: banked-%: $(BANKED_PNR_DIR)/7_final.def $(BANKED_PNR_DIR)/7_final.spef
	$(MAKE) --no-print-directory $* $(BANKED_CHECK_VARS)

# Equivalence of the synthesis with release 4.0's RTL and of the placed netlist with the laid-out
# RTL before the mends, and its early sign-off on the placed design. The sign-off proves the final
# netlist, with the mends, equal to the synthesis of release 4.0's RTL.
banked_equiv = EQCHECK_MACROS="$(BANKED_MACROS)" $(EQUIV) $(1) $(BANKED_SYNTH_DIR)/stages $(2) $(ACC_DEPTH) $(THREADS) $(BANKED_RTL)
banked_base_equiv = EQCHECK_MACROS="$(BANKED_MACROS)" $(EQUIV) $(1) $(BANKED_BASE_SYNTH_DIR)/stages $(2) $(ACC_DEPTH) \
	$(THREADS) $(BANKED_BASE_RTL)

banked-synth-equiv: $(BANKED_SYNTH_DIR)/$(TOP).v
	$(call banked_equiv,$<,$(BANKED_DIR)/synth_equiv)

banked-equiv: $(BANKED_PNR_DIR)/3_place.v $(BANKED_BASE_SYNTH_DIR)/$(TOP).v
	$(call banked_base_equiv,$<,$(BANKED_DIR)/equiv)

.PHONY: banked-early
banked-early: $(BANKED_PNR_DIR)/3_place.odb $(BANKED_PNR_DIR)/power_feed.toml
	signoff run $(BANKED_CONFIG) --early $(BANKED_PNR_DIR)/3_place.def --out $(BUILD)/signoff/$(BANKED)_early -j $(THREADS)

banked-bench: $(BANKED_DESIGN)
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(BANKED_DESIGN) BENCH_DIR=$(BANKED_DIR)/bench \
		BENCH_MODELS="$(BANKED_MODELS)"

# Simulation checks of the clock control, the scan chains and the resets
.PHONY: occ-sim occ-sim-bad scan-sim scan-sim-bad xcheck xcheck-bad

SIMCHECK_DIR := $(BUILD)/simchecks
CHECK_NETLIST ?= $(PNR_DIR)/3_place.v
KIT_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_MODELS = $(sort $(wildcard rtl/models/*.sv))
OCC_RTL := tests/models/kit_cells.sv rtl/sync_bit.sv rtl/clk_gate.sv rtl/clk_mux.sv rtl/fxs_occ.sv \
	tests/occ/occ_dut_rtl.sv
OCC_BENCH := tests/occ/occ_monitor.sv tests/occ/occ_tb.sv
# core_clk's period in the OCC runs, in ns
OCC_CORE_PERIOD ?= 1.000
NETLIST_SOURCES = $(SIMCHECK_DIR)/cells.v $(MACRO_MODELS) $(CHECK_NETLIST)
XCHECK_SEQUENCES := all core_rst_n phy_rst_n hresetn
# RTL_ROOT is the folder that holds the rtl/ of the design checked, with its closing slash
RTL_ROOT ?=
SIM_CHECK := scripts/sim_check.sh

occ-sim occ-sim-bad scan-sim scan-sim-bad xcheck xcheck-bad: SIM_CACHE = $(SIMCHECK_DIR)/cache

$(SIMCHECK_DIR)/cells.v: $(CHECK_NETLIST) scripts/cell_models.py
	python3 scripts/cell_models.py --lib-dir $(KIT_LIBERTY) --netlist $< --out $@

occ-sim: $(SIMCHECK_DIR)/cells.v
	$(SIM_CHECK) pass occ-sim-rtl $(SIMCHECK_DIR)/occ/rtl.log \
		$(SIM_BASE) $(OCC_RTL) $(OCC_BENCH) $(SIM_TOP) occ_tb +core_period_ns=$(OCC_CORE_PERIOD)
	$(SIM_CHECK) pass occ-sim-netlist $(SIMCHECK_DIR)/occ/netlist.log \
		$(SIM_BASE) $(NETLIST_SOURCES) tests/occ/occ_dut_netlist.sv $(OCC_BENCH) $(SIM_TOP) occ_tb +core_period_ns=$(OCC_CORE_PERIOD)

occ-sim-bad:
	@while IFS= read -r fault; do \
		$(SIM_CHECK) fail "occ-sim-bad $$fault" $(SIMCHECK_DIR)/occ/bad_$${fault#+fault=}.log \
			$(SIM_BASE) $(OCC_RTL) $(OCC_BENCH) $(SIM_TOP) occ_tb +core_period_ns=$(OCC_CORE_PERIOD) $$fault || exit 1; \
	done < tests/cases/occ_faults.txt

$(SIMCHECK_DIR)/scan/chains.hex: $(SCAN_CHAINS) scripts/scan_chain_table.py
	@mkdir -p $(@D)
	python3 scripts/scan_chain_table.py --chains $< --out $@

scan-sim: $(SIMCHECK_DIR)/cells.v $(SIMCHECK_DIR)/scan/chains.hex
	$(SIM_CHECK) pass scan-sim $(SIMCHECK_DIR)/scan/scan.log \
		$(SIM_BASE) $(NETLIST_SOURCES) tests/scan/scan_tb.sv $(SIM_TOP) scan_tb \
		+chains=$(SIMCHECK_DIR)/scan/chains.hex

# The bad case gives one chain a wrong length. Release 4.0's chain 7 has the length that
# release 1.0's bad case gives, so it takes a case of its own.
SCAN_BAD_CASE ?= tests/cases/scan_wrong_length.json
scan-sim-bad: $(SIMCHECK_DIR)/cells.v
	@mkdir -p $(SIMCHECK_DIR)/scan
	python3 scripts/scan_chain_table.py --chains $(SCAN_CHAINS) \
		--override $(SCAN_BAD_CASE) --out $(SIMCHECK_DIR)/scan/chains_bad.hex
	$(SIM_CHECK) fail scan-sim-bad $(SIMCHECK_DIR)/scan/scan_bad.log \
		$(SIM_BASE) $(NETLIST_SOURCES) tests/scan/scan_tb.sv $(SIM_TOP) scan_tb \
		+chains=$(SIMCHECK_DIR)/scan/chains_bad.hex

# Every sequence runs, and the target fails if any of them does
xcheck:
	@failed=0; \
	for first in $(XCHECK_SEQUENCES); do \
		options=$$([ $$first = all ] || echo "$(SIM_NO_ASSERT)"); \
		$(SIM_CHECK) pass "xcheck $$first" $(SIMCHECK_DIR)/xcheck/$$first.log \
			$(SIM_BASE) $$options tests/models/kit_cells.sv $(MACRO_MODELS) $(addprefix $(RTL_ROOT),$(RTL)) \
			tests/xcheck/xcheck_tb.sv $(SIM_TOP) xcheck_tb +first=$$first || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -gt 0 ]; then echo "xcheck: FAIL ($$failed of $(words $(XCHECK_SEQUENCES)) sequences)"; exit 1; fi; \
	echo "xcheck: PASS"

# The bad case is the RTL with one control register left without reset
XCHECK_BAD_RTL := $(SIMCHECK_DIR)/xcheck_bad

xcheck-bad:
	rm -rf $(XCHECK_BAD_RTL)
	mkdir -p $(XCHECK_BAD_RTL)
	cp -r $(RTL_ROOT)rtl $(XCHECK_BAD_RTL)/
	patch -p1 -d $(XCHECK_BAD_RTL) < tests/cases/xcheck_no_reset.patch
	$(SIM_CHECK) fail xcheck-bad $(SIMCHECK_DIR)/xcheck/bad.log \
		$(SIM_BASE) tests/models/kit_cells.sv $(MACRO_MODELS) $(addprefix $(XCHECK_BAD_RTL)/,$(RTL)) \
		tests/xcheck/xcheck_tb.sv $(SIM_TOP) xcheck_tb +first=all

# Sign-off in CI and on the placed layout
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci -j $(THREADS)

# The same checks of release 1.1's patched RTL and testbench
signoff-ci-eco1: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_$(ECO) -j $(THREADS)

# The same checks of revision 3's patched RTL and testbench
signoff-ci-metal1: $(METAL_DESIGN)
	signoff run $(METAL_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_$(METAL) -j $(THREADS)

# The same checks of release 3.0's sources with the grade's patches and core_clk period
signoff-ci-fast: $(FAST_DESIGN)
	signoff run $(FAST_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_$(FAST) -j $(THREADS)

# The same checks of release 4.0's sources with the banked wrapper
signoff-ci-banked: $(BANKED_DESIGN)
	signoff run $(BANKED_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_$(BANKED) -j $(THREADS)

early: $(PNR_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/3_place.def --out $(BUILD)/signoff/early -j $(THREADS)

# Continuous integration
# The quick sign-off checks of the three revisions and of the sources of releases 3.0 and 4.0 come
# first, two side by side, so that CI stops early on a broken bench, then revision 3's synthesis and
# its equivalence and the floorplan checks' bad cases. The placed flows of releases 1.0, 2.0,
# 3.0 and 4.0 follow side by side, each with its floorplan, equivalence and early checks in
# order, and the output of each kept together. The full sign-off of the routed designs
# (make signoff) runs outside CI, and so does release 2.1's ECO, which needs release 2.0's
# routed design.
CI_CHECKS := signoff-ci signoff-ci-eco1 signoff-ci-metal1 signoff-ci-fast signoff-ci-banked
CI_FLOWS := ci-release-1-0 ci-release-2-0 ci-release-3-0 ci-release-4-0
.PHONY: $(CI_FLOWS) ci-checks signoff-ci-fast signoff-ci-banked

ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=recurse ci-checks
	$(MAKE) --no-print-directory -j 1 metal1-synth metal1-equiv \
		check-floorplan-bad check-floorplan-bad-compact check-floorplan-bad-fast check-floorplan-bad-banked
	$(MAKE) --no-print-directory -j 4 --output-sync=recurse $(CI_FLOWS)

ci-checks: $(CI_CHECKS)

ci-release-1-0:
	$(MAKE) --no-print-directory -j 1 place check-floorplan equiv early

ci-release-2-0:
	$(MAKE) --no-print-directory -j 1 compact-place compact-check-floorplan compact-equiv compact-early

ci-release-3-0:
	$(MAKE) --no-print-directory -j 1 fast-place fast-check-floorplan fast-equiv fast-early

ci-release-4-0:
	$(MAKE) --no-print-directory -j 1 banked-place banked-check-floorplan banked-equiv banked-early

tools-check:
	@for command in $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM)) signoff; do \
		command -v $$command > /dev/null || { echo "tools: $$command is not installed"; exit 1; }; \
	done
	@echo "tools: every command of the flow is installed"

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(BUILD)/equiv $(BENCH_DIR) $(BUILD)/signoff

FORCE:

# SLVT share of the cells in the last layout
SLVT_DEF ?= $(PNR_DIR)/3_place.def

check-slvt: $(SLVT_DEF)
	python3 scripts/check_slvt.py --def $(SLVT_DEF)

# The bad case is a small DEF in which half the cells are SLVT
check-slvt-bad:
	@status=0; python3 scripts/check_slvt.py --def tests/cases/slvt_bad/placed.def || status=$$?; \
	test $$status -eq 1 || { echo "check-slvt-bad: exit $$status, expected 1"; exit 1; }; \
	echo "check-slvt-bad: the bad case fails as expected"

.PHONY: check-slvt check-slvt-bad

# Full sign-off of every release and the project's own checks on each final layout
# Every check runs whatever the others give. A check that fails and stands in
# signoff/pending under its own name is reported as open, any other failure
# fails the target.
FINAL_DEF := $(PNR_DIR)/7_final.def
SIGNOFF_OUT := $(BUILD)/signoff/full
ECO_SIGNOFF_OUT := $(BUILD)/signoff/$(ECO)
POWER_SIGNOFF_OUT := $(BUILD)/signoff/$(POWER)
COMPACT_SIGNOFF_OUT := $(BUILD)/signoff/$(COMPACT)
OWN_CHECKS := check-floorplan check-floorplan-bad check-clocks check-clocks-bad check-slvt check-slvt-bad \
	occ-sim occ-sim-bad scan-sim scan-sim-bad xcheck xcheck-bad
FINAL_CHECK_VARS := CLOCK_LAYOUT=$(FINAL_DEF) CLOCK_SPEF=$(PNR_DIR)/7_final.spef SLVT_DEF=$(FINAL_DEF) \
	CHECK_NETLIST=$(PNR_DIR)/7_final.v
# The ECO's placed design is its final one, and its RTL is the patched copy
ECO_CHECK_VARS := FLOORPLAN_DEF=$(ECO_PNR_DIR)/7_final.def CLOCK_LAYOUT=$(ECO_PNR_DIR)/7_final.def \
	CLOCK_SPEF=$(ECO_PNR_DIR)/7_final.spef SLVT_DEF=$(ECO_PNR_DIR)/7_final.def \
	CHECK_NETLIST=$(ECO_PNR_DIR)/7_final.v RTL_ROOT=$(ECO_SRC)/ CHECK_DIR=$(ECO_DIR)/check \
	SIMCHECK_DIR=$(ECO_DIR)/simchecks
# Release 1.2 has release 1.1's RTL and its own final layout
POWER_CHECK_VARS := FLOORPLAN_DEF=$(POWER_PNR_DIR)/7_final.def CLOCK_LAYOUT=$(POWER_PNR_DIR)/7_final.def \
	CLOCK_SPEF=$(POWER_PNR_DIR)/7_final.spef SLVT_DEF=$(POWER_PNR_DIR)/7_final.def \
	CHECK_NETLIST=$(POWER_PNR_DIR)/7_final.v RTL_ROOT=$(ECO_SRC)/ CHECK_DIR=$(POWER_DIR)/check \
	SIMCHECK_DIR=$(POWER_DIR)/simchecks
# Release 2.0 has release 1.1's RTL, its own placement, chains, floorplan targets and final layout
COMPACT_CHECK_VARS := FLOORPLAN_DEF=$(COMPACT_PNR_DIR)/3_place.def FLOORPLAN_PLAN=$(COMPACT) \
	SCAN_CHAINS=$(COMPACT_PNR_DIR)/scan_chains.json FLOORPLAN_REPORT=$(COMPACT_PNR_DIR)/reports/floorplan.rpt \
	CLOCK_LAYOUT=$(COMPACT_PNR_DIR)/7_final.def CLOCK_SPEF=$(COMPACT_PNR_DIR)/7_final.spef \
	SLVT_DEF=$(COMPACT_PNR_DIR)/7_final.def CHECK_NETLIST=$(COMPACT_PNR_DIR)/7_final.v RTL_ROOT=$(ECO_SRC)/ \
	CHECK_DIR=$(COMPACT_DIR)/check SIMCHECK_DIR=$(COMPACT_DIR)/simchecks

# Release 2.1 has revision 3's RTL, release 2.0's chains and its own final layout, whose
# floorplan check runs the spare-cell and scan items with the change list. The placement items
# stand on release 2.0's placed design, which release 2.0's run checks.
METAL_CHECK_VARS := FLOORPLAN_DEF=$(METAL_PNR_DIR)/7_final.def FLOORPLAN_PLAN=$(COMPACT) \
	FLOORPLAN_ARGS="--items final --spare-changes $(METAL_CHANGES)" \
	SCAN_CHAINS=$(METAL_PNR_DIR)/scan_chains.json FLOORPLAN_REPORT=$(COMPACT_PNR_DIR)/reports/floorplan.rpt \
	CLOCK_LAYOUT=$(METAL_PNR_DIR)/7_final.def CLOCK_SPEF=$(METAL_PNR_DIR)/7_final.spef \
	SLVT_DEF=$(METAL_PNR_DIR)/7_final.def CHECK_NETLIST=$(METAL_PNR_DIR)/7_final.v RTL_ROOT=$(METAL_SRC)/ \
	CHECK_DIR=$(METAL_DIR)/check SIMCHECK_DIR=$(METAL_DIR)/simchecks
METAL_SIGNOFF_OUT := $(BUILD)/signoff/$(METAL)

# Release 3.0 has its own RTL copy, outline, chains and final layout, and its checks read the
# constraints and run the OCC at the grade's period
FAST_CHECK_VARS := FLOORPLAN_DEF=$(FAST_PNR_DIR)/3_place.def FLOORPLAN_PLAN=$(FAST) \
	SCAN_CHAINS=$(FAST_PNR_DIR)/scan_chains.json FLOORPLAN_REPORT=$(FAST_PNR_DIR)/reports/floorplan.rpt \
	CLOCK_LAYOUT=$(FAST_PNR_DIR)/7_final.def CLOCK_SPEF=$(FAST_PNR_DIR)/7_final.spef \
	SLVT_DEF=$(FAST_PNR_DIR)/7_final.def CHECK_NETLIST=$(FAST_PNR_DIR)/7_final.v RTL_ROOT=$(FAST_SRC)/ \
	CHECK_DIR=$(FAST_DIR)/check SIMCHECK_DIR=$(FAST_DIR)/simchecks \
	CORE_CLK_PERIOD_PS=$(FAST_PERIOD_PS) OCC_CORE_PERIOD=$(FAST_BENCH_PERIOD) SCAN_ENABLE_LAYOUT=$(FAST_PNR_DIR)/7_final.odb
FAST_SIGNOFF_OUT := $(BUILD)/signoff/$(FAST)

# Release 4.0 has its own outline, lanes, chains and final layout
BANKED_CHECK_VARS := FLOORPLAN_DEF=$(BANKED_PNR_DIR)/3_place.def FLOORPLAN_PLAN=$(BANKED) \
	SCAN_CHAINS=$(BANKED_PNR_DIR)/scan_chains.json FLOORPLAN_REPORT=$(BANKED_PNR_DIR)/reports/floorplan.rpt \
	CLOCK_LAYOUT=$(BANKED_PNR_DIR)/7_final.def CLOCK_SPEF=$(BANKED_PNR_DIR)/7_final.spef \
	SLVT_DEF=$(BANKED_PNR_DIR)/7_final.def CHECK_NETLIST=$(BANKED_PNR_DIR)/7_final.v RTL_ROOT=$(BANKED_SRC)/ \
	SIMCHECK_DIR=$(BANKED_DIR)/simchecks MACRO_MODELS="$(BANKED_MODELS)" SCAN_ENABLE_LAYOUT=$(BANKED_PNR_DIR)/7_final.odb \
	UNIT_POWER_DEF=$(BANKED_PNR_DIR)/7_final.def CHECK_DIR=$(BANKED_DIR)/check ROW_MACRO=fakeregfile_64x64 \
	SCAN_BAD_CASE=tests/cases/scan_wrong_length_banked.json
BANKED_SIGNOFF_OUT := $(BUILD)/signoff/$(BANKED)

# SIGNOFF_ARGS=--record renews the recorded figures in runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: $(PNR_DIR)/7_final.odb $(ECO_PNR_DIR)/7_final.odb $(ECO_PNR_DIR)/frozen.toml \
		$(POWER_PNR_DIR)/7_final.odb $(POWER_PNR_DIR)/frozen.toml $(POWER_PNR_DIR)/scan_chains.json \
		$(COMPACT_PNR_DIR)/7_final.odb $(COMPACT_PNR_DIR)/power_feed.toml $(COMPACT_PNR_DIR)/scan_chains.json \
		$(METAL_PNR_DIR)/7_final.odb $(METAL_PNR_DIR)/scan_chains.json $(METAL_SYNTH_DIR)/$(TOP).v \
		$(FAST_PNR_DIR)/7_final.odb $(FAST_PNR_DIR)/power_feed.toml $(FAST_PNR_DIR)/scan_chains.json \
		$(BANKED_PNR_DIR)/7_final.odb $(BANKED_PNR_DIR)/power_feed.toml $(BANKED_PNR_DIR)/scan_chains.json \
		$(BANKED_SYNTH_DIR)/$(TOP).v views
	@mkdir -p $(BUILD)/signoff
	@failed=""; open=""; \
	for release in 1.0 1.1 1.2 2.0 2.1 3.0 4.0; do \
		checks="$(OWN_CHECKS)"; \
		case $$release in \
			1.0) variables='$(FINAL_CHECK_VARS)' ;; \
			1.1) variables='$(ECO_CHECK_VARS)' ;; \
			1.2) variables='$(POWER_CHECK_VARS)' ;; \
			2.0) variables='$(COMPACT_CHECK_VARS)' ;; \
			2.1) variables='$(METAL_CHECK_VARS)'; \
				checks="$(subst check-floorplan-bad,check-floorplan-bad-metal1,$(OWN_CHECKS)) mask-list mask-list-bad" ;; \
			3.0) variables='$(FAST_CHECK_VARS)'; \
				checks="$(subst check-floorplan-bad,check-floorplan-bad-fast,$(OWN_CHECKS)) fast-check-floorplan-final \
					check-scan-enable check-scan-enable-bad" ;; \
			*) variables='$(BANKED_CHECK_VARS)'; \
				checks="$(subst check-floorplan-bad,check-floorplan-bad-banked,$(OWN_CHECKS)) banked-check-floorplan-final \
					check-clocks-bad-macro check-scan-enable check-scan-enable-bad" ;; \
		esac; \
		for check in $$checks; do \
			echo "signoff: running $$check on release $$release"; \
			if eval $(MAKE) --no-print-directory $$check $$variables; then \
				echo "signoff: $$check passed on release $$release"; \
			elif grep -q "^$$check[[:space:]]" signoff/pending; then \
				echo "signoff: $$check failed on release $$release and is open in signoff/pending"; \
				open="$$open $$check($$release)"; \
			else \
				echo "signoff: $$check FAILED on release $$release"; failed="$$failed $$check($$release)"; \
			fi; \
		done; \
	done; \
	echo "signoff: running the sign-off command on $(FINAL_DEF)"; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_ARGS) || failed="$$failed sign-off(1.0)"; \
	echo "signoff: running the sign-off command on $(ECO_PNR_DIR)/7_final.def"; \
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_ARGS) || failed="$$failed sign-off(1.1)"; \
	echo "signoff: running the sign-off command on $(POWER_PNR_DIR)/7_final.def"; \
	signoff run $(POWER_CONFIG) --out $(POWER_SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_ARGS) || failed="$$failed sign-off(1.2)"; \
	echo "signoff: running the sign-off command on $(COMPACT_PNR_DIR)/7_final.def"; \
	signoff run $(COMPACT_CONFIG) --out $(COMPACT_SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_ARGS) || failed="$$failed sign-off(2.0)"; \
	echo "signoff: running the sign-off command on $(METAL_PNR_DIR)/7_final.def"; \
	signoff run $(METAL_CONFIG) --out $(METAL_SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_ARGS) || failed="$$failed sign-off(2.1)"; \
	echo "signoff: running the sign-off command on $(FAST_PNR_DIR)/7_final.def"; \
	signoff run $(FAST_CONFIG) --out $(FAST_SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_ARGS) || failed="$$failed sign-off(3.0)"; \
	echo "signoff: running the sign-off command on $(BANKED_PNR_DIR)/7_final.def"; \
	signoff run $(BANKED_CONFIG) --out $(BANKED_SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_ARGS) || failed="$$failed sign-off(4.0)"; \
	for check in check-unit-power check-unit-power-bad; do \
		echo "signoff: running $$check on release 4.0"; \
		if $(MAKE) --no-print-directory $$check $(BANKED_CHECK_VARS); then echo "signoff: $$check passed on release 4.0"; \
		else echo "signoff: $$check FAILED on release 4.0"; failed="$$failed $$check(4.0)"; fi; \
	done; \
	echo "signoff: open:$${open:- none}"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every check passed or is open"

.PHONY: signoff
