SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
PYTHON := python3
# KLayout's Python, for the pictures
PYTHON_EXE ?= /opt/eda/bin/python3

# KIT
export PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
# Cells and technology come from the flow's platform copy of the kit, which sign-off
# reads too. The two-port SRAMs are only in the kit itself.
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export BUILD
LANE_SRAMS := RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# Scan twins, lockup latches, delay cells and the barred clock gate are left to layout.
export SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dl*

include tools/tools.mk

# SOURCES
rtl_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_ldc_top := $(call rtl_files,design.json)
RTL_ldc_lane := $(call rtl_files,designs/ldc_lane.json)
FLOW_COMMON := flow/common.tcl flow/scan.tcl

# make builds the block delivered for integration: both levels of the 125 MHz grade, which
# serves 118 MHz too. The base levels (lane and top) are release 1.0's RTL at 118 MHz; they
# are built as the floorplan and pin reference whose abstracts the grade reads, and are
# not a block to integrate.
.PHONY: all lane top ci clean-flow
all: grade
lane: ldc_lane.gds ldc_lane.views
top: ldc_top.gds ldc_top.views

# CONTENT STAMPS
# A stage depends on a stamp of each source file it reads, not on the file itself. The
# stamp holds the file's SHA-256 and is rewritten only when that changes, so a checkout
# or an edit that leaves a file as it was redoes no stage. A new stamp takes the file's
# own date, which keeps what is built current. The stamps are refreshed under make -n
# too, so that a dry run lists only the stages that a real one would redo.
STAMPS = $(BUILD)/stamps
content = $(addprefix $(STAMPS)/,$(addsuffix .sum,$(1)))

$(STAMPS)/%.sum: % FORCE
	+@mkdir -p $(@D); sum=$$(sha256sum < $<); \
	if [ ! -f $@ ]; then echo "$$sum" > $@; touch -r $< $@; \
	elif [ "$$(cat $@)" != "$$sum" ]; then echo "$$sum" > $@; fi

.PHONY: FORCE
FORCE:

# LEVELS
# Each level has the stages synth, floorplan, pdn and place, each with its own database.
define level_rules
$(1)_DIR := $(BUILD)/$(1)

$$($(1)_DIR)/synth/$(1).v: $$(call content,$$(RTL_$(1)) $$(wildcard constraints/$(1)*.sdc) tools/synth_$(1).tcl)
	mkdir -p $$(@D)
	printf '%s\n' $$(RTL_$(1)) > $$(@D)/rtl.f
	$$(call synthesize,$(1),$$(@D),$$(@D)/rtl.f) > $$(@D)/synth.log 2>&1 || { tail -40 $$(@D)/synth.log; exit 1; }

$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/synth/$(1).v $$(call content,flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(FLOW_COMMON)) $(2)
	LEVEL=$(1) BUILD_DIR=$$($(1)_DIR) $$(call layout,flow/$(1)/floorplan.tcl,$$($(1)_DIR)/2_floorplan.log)

$$($(1)_DIR)/3_pdn.odb: $$($(1)_DIR)/2_floorplan.odb $$(call content,flow/$(1)/pdn.tcl)
	LEVEL=$(1) BUILD_DIR=$$($(1)_DIR) $$(call layout,flow/$(1)/pdn.tcl,$$($(1)_DIR)/3_pdn.log)

$$($(1)_DIR)/4_place.odb: $$($(1)_DIR)/3_pdn.odb $$(call content,flow/$(1)/place.tcl flow/ties.tcl)
	LEVEL=$(1) BUILD_DIR=$$($(1)_DIR) $$(call layout,flow/$(1)/place.tcl,$$($(1)_DIR)/4_place.log)

.PHONY: $(1).synth $(1).floorplan $(1).pdn $(1).place
$(1).synth: $$($(1)_DIR)/synth/$(1).v
$(1).floorplan: $$($(1)_DIR)/2_floorplan.odb
$(1).pdn: $$($(1)_DIR)/3_pdn.odb
$(1).place: $$($(1)_DIR)/4_place.odb
endef

# The top reads the lane as a block: its abstract, netlist and timing views come from
# the lane's routed layout.
LANE_DIR := $(BUILD)/ldc_lane
LANE_TIMING_VIEWS := $(foreach corner,slow typ fast,$(LANE_DIR)/ldc_lane_$(corner).lib)
LANE_ABSTRACT := $(LANE_DIR)/ldc_lane.lef $(LANE_DIR)/ldc_lane.v $(LANE_DIR)/ldc_lane_scan.txt
LANE_VIEWS := $(LANE_ABSTRACT) $(LANE_TIMING_VIEWS)
$(eval $(call level_rules,ldc_lane,))
$(eval $(call level_rules,ldc_top,$(LANE_VIEWS)))

# LANE ROUTING
# Clock tree, global route with antenna repair, detailed route and fill, each with its
# own database.
LANE_LAYOUT = LEVEL=ldc_lane BUILD_DIR=$(LANE_DIR) $(call layout,$(1),$(2))

$(LANE_DIR)/5_cts.odb: $(LANE_DIR)/4_place.odb $(call content,flow/ldc_lane/cts.tcl flow/clock_tree.tcl)
	$(call LANE_LAYOUT,flow/ldc_lane/cts.tcl,$(LANE_DIR)/5_cts.log)

$(LANE_DIR)/5_1_grt.odb: $(LANE_DIR)/5_cts.odb $(call content,flow/ldc_lane/grt.tcl)
	$(call LANE_LAYOUT,flow/ldc_lane/grt.tcl,$(LANE_DIR)/5_1_grt.log)

$(LANE_DIR)/5_2_route.odb: $(LANE_DIR)/5_1_grt.odb $(call content,flow/ldc_lane/route.tcl)
	$(call LANE_LAYOUT,flow/ldc_lane/route.tcl,$(LANE_DIR)/5_2_route.log)

LANE_FINAL := $(foreach suffix,odb def v sdc spef,$(LANE_DIR)/6_final.$(suffix))
$(LANE_FINAL) &: $(LANE_DIR)/5_2_route.odb $(call content,flow/ldc_lane/final.tcl)
	$(call LANE_LAYOUT,flow/ldc_lane/final.tcl,$(LANE_DIR)/6_final.log)

# GDS
# KLayout merges the cells' and the SRAMs' layouts into the final DEF. Its technology
# file names the LEFs relative to the DEF's folder, and the SRAMs' own GDS holds a few
# empty cells.
LANE_LEFS := $(TECH_LEF) $(CELL_LEF) $(foreach sram,$(LANE_SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
LANE_CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach sram,$(LANE_SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
KLAYOUT := env QT_QPA_PLATFORM=offscreen klayout

# $(call klayout_tech,FOLDER,LEFS) writes FOLDER's technology file, whose LEF paths count
# from the folder.
klayout_tech = $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt --output $@ \
    --reference-dir $(REAL_BUILD)/$(1) --map-files $(PLATFORM_DIR)/sg13g2.map --lef-files $(2)

# $(call stream_gds,MODULE,FOLDER,CELL_GDS) merges the cells' and macros' layouts into
# FOLDER's final DEF.
stream_gds = GDS_ALLOW_EMPTY='RM_IHPSG13_2P_BITKIT_.*' $(KLAYOUT) -zz -rd design_name=$(1) \
    -rd in_def=$(REAL_BUILD)/$(2)/6_final.def -rd in_files="$(3)" \
    -rd seal_file= -rd layer_map= -rd tech_file=$(REAL_BUILD)/$(2)/klayout.lyt \
    -rd out_file=$(REAL_BUILD)/$(2)/6_final.gds -r $(FLOW_HOME)/util/def2stream.py \
    > $(BUILD)/$(2)/6_gds.log 2>&1 || { tail -20 $(BUILD)/$(2)/6_gds.log; exit 1; }

$(LANE_DIR)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	mkdir -p $(@D)
	$(call klayout_tech,ldc_lane,$(LANE_LEFS))

$(LANE_DIR)/6_final.gds: $(LANE_DIR)/6_final.def $(LANE_DIR)/klayout.lyt
	$(call stream_gds,ldc_lane,ldc_lane,$(LANE_CELL_GDS))

# VIEWS
# Each corner's timing view is written in a session of its own.
$(LANE_TIMING_VIEWS) &: $(LANE_FINAL) $(call content,flow/ldc_lane/views.tcl)
	for corner in slow typ fast; do \
	    CORNER=$$corner $(call LANE_LAYOUT,flow/ldc_lane/views.tcl,$(LANE_DIR)/views_$$corner.log); \
	done

$(LANE_ABSTRACT) &: $(LANE_FINAL) $(call content,flow/ldc_lane/abstract.tcl)
	$(call LANE_LAYOUT,flow/ldc_lane/abstract.tcl,$(LANE_DIR)/abstract.log)

# The hand-off SDC of each mode and the extraction of each corner. The top reads neither,
# so they stay out of LANE_VIEWS.
VIEW_MODES := func shift capture bist
VIEW_CORNERS := slow typ fast
LANE_MODE_SDC := $(foreach mode,$(VIEW_MODES),$(LANE_DIR)/ldc_lane_$(mode).sdc)
LANE_CORNER_SPEF := $(foreach corner,$(VIEW_CORNERS),$(LANE_DIR)/spef/ldc_lane_$(corner).spef)

$(LANE_MODE_SDC): $(LANE_DIR)/ldc_lane_%.sdc: $(LANE_FINAL) $(call content,flow/mode_sdc.tcl constraints/ldc_lane_%.sdc constraints/ldc_lane.sdc)
	MODE=$* $(call LANE_LAYOUT,flow/mode_sdc.tcl,$(LANE_DIR)/sdc_$*.log)

$(LANE_CORNER_SPEF) &: $(LANE_FINAL) $(call content,flow/corner_spef.tcl flow/common.tcl)
	LEVEL=ldc_lane BUILD_DIR=$(LANE_DIR) tclsh flow/corner_spef.tcl $(LANE_DIR)/spef/ldc_lane.spef

# Shift and capture views, one session for each mode and corner, from the mode's own SDC.
# The top's layout reads none of them. A view's stem is MODE_CORNER.
TEST_MODES := shift capture
LANE_TEST_VIEWS := $(foreach mode,$(TEST_MODES),$(foreach corner,$(VIEW_CORNERS),$(LANE_DIR)/ldc_lane_$(mode)_$(corner).lib))
test_view_of = MODE=$(firstword $(subst _, ,$(1))) CORNER=$(lastword $(subst _, ,$(1)))

$(LANE_TEST_VIEWS): $(LANE_DIR)/ldc_lane_%.lib: $(LANE_FINAL) \
    $(call content,flow/test_views.tcl $(foreach mode,$(TEST_MODES),constraints/ldc_lane_$(mode).sdc) constraints/ldc_lane.sdc)
	$(call test_view_of,$*) $(call LANE_LAYOUT,flow/test_views.tcl,$(LANE_DIR)/test_views_$*.log)

.PHONY: ldc_lane.cts ldc_lane.grt ldc_lane.route ldc_lane.final ldc_lane.gds ldc_lane.views
ldc_lane.cts: $(LANE_DIR)/5_cts.odb
ldc_lane.grt: $(LANE_DIR)/5_1_grt.odb
ldc_lane.route: $(LANE_DIR)/5_2_route.odb
ldc_lane.final: $(LANE_FINAL)
ldc_lane.gds: $(LANE_DIR)/6_final.gds
ldc_lane.views: $(LANE_VIEWS) $(LANE_MODE_SDC) $(LANE_CORNER_SPEF) $(LANE_TEST_VIEWS)

# TOP ROUTING
# The same stages as the lane's, from the top's placement.
TOP_DIR := $(BUILD)/ldc_top
TOP_LAYOUT = LEVEL=ldc_top BUILD_DIR=$(TOP_DIR) $(call layout,$(1),$(2))

# The tree is timed and repaired in func mode, then once more in shift mode.
$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/4_place.odb $(call content,flow/ldc_top/cts.tcl flow/ldc_top/cts_test.tcl flow/clock_tree.tcl)
	$(call TOP_LAYOUT,flow/ldc_top/cts.tcl,$(TOP_DIR)/5_cts.log)
	$(call TOP_LAYOUT,flow/ldc_top/cts_test.tcl,$(TOP_DIR)/5_cts_test.log)

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/5_cts.odb $(call content,flow/ldc_top/grt.tcl)
	$(call TOP_LAYOUT,flow/ldc_top/grt.tcl,$(TOP_DIR)/5_1_grt.log)

$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/5_1_grt.odb $(call content,flow/ldc_top/route.tcl)
	$(call TOP_LAYOUT,flow/ldc_top/route.tcl,$(TOP_DIR)/5_2_route.log)

# The ECO repairs the routed top in func, shift and capture mode at once, on extracted
# wires.
$(TOP_DIR)/5_3_eco.odb: $(TOP_DIR)/5_2_route.odb $(call content,flow/ldc_top/eco.tcl flow/via_resistance.tcl $(wildcard constraints/ldc_top*.sdc))
	ECO_FROM=5_2_route $(call TOP_LAYOUT,flow/ldc_top/eco.tcl,$(TOP_DIR)/5_3_eco.log)

TOP_FINAL := $(foreach suffix,odb def v sdc spef,$(TOP_DIR)/6_final.$(suffix))
$(TOP_FINAL) &: $(TOP_DIR)/5_3_eco.odb $(call content,flow/ldc_top/final.tcl flow/via_resistance.tcl)
	$(call TOP_LAYOUT,flow/ldc_top/final.tcl,$(TOP_DIR)/6_final.log)

# TOP GDS
# The lanes are merged from the lane's own GDS.
TOP_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(LANE_DIR)/ldc_lane.lef
TOP_CELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
    $(REAL_BUILD)/ldc_lane/6_final.gds

$(TOP_DIR)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt $(LANE_DIR)/ldc_lane.lef
	mkdir -p $(@D)
	$(call klayout_tech,ldc_top,$(TOP_LEFS))

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.def $(TOP_DIR)/klayout.lyt $(LANE_DIR)/6_final.gds
	$(call stream_gds,ldc_top,ldc_top,$(TOP_CELL_GDS))

# TOP VIEWS
# The netlist without fill and the traced scan chains, the abstract, a timing view per
# corner, each in a session of its own, an SDC per mode and the extraction per corner.
TOP_SCAN_VIEWS := $(TOP_DIR)/ldc_top.v $(TOP_DIR)/ldc_top_scan.txt
TOP_TIMING_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(TOP_DIR)/ldc_top_$(corner).lib)
TOP_MODE_SDC := $(foreach mode,$(VIEW_MODES),$(TOP_DIR)/ldc_top_$(mode).sdc)
TOP_CORNER_SPEF := $(foreach corner,$(VIEW_CORNERS),$(TOP_DIR)/spef/ldc_top_$(corner).spef)
TOP_VIEWS := $(TOP_SCAN_VIEWS) $(TOP_DIR)/ldc_top.lef $(TOP_TIMING_VIEWS) $(TOP_MODE_SDC) $(TOP_CORNER_SPEF)

$(TOP_SCAN_VIEWS) &: $(TOP_FINAL) $(call content,flow/ldc_top/views.tcl)
	$(call TOP_LAYOUT,flow/ldc_top/views.tcl,$(TOP_DIR)/views.log)

$(TOP_DIR)/ldc_top.lef: $(TOP_FINAL) $(call content,flow/ldc_top/abstract.tcl)
	$(call TOP_LAYOUT,flow/ldc_top/abstract.tcl,$(TOP_DIR)/abstract.log)

$(TOP_TIMING_VIEWS) &: $(TOP_FINAL) $(LANE_TIMING_VIEWS) $(call content,flow/ldc_top/timing_views.tcl)
	for corner in $(VIEW_CORNERS); do \
	    CORNER=$$corner $(call TOP_LAYOUT,flow/ldc_top/timing_views.tcl,$(TOP_DIR)/timing_views_$$corner.log); \
	done

$(TOP_MODE_SDC): $(TOP_DIR)/ldc_top_%.sdc: $(TOP_FINAL) $(LANE_TIMING_VIEWS) $(call content,flow/mode_sdc.tcl constraints/ldc_top_%.sdc \
    constraints/ldc_top.sdc constraints/ldc_top_func.sdc constraints/ldc_top_crossings.sdc)
	MODE=$* $(call TOP_LAYOUT,flow/mode_sdc.tcl,$(TOP_DIR)/sdc_$*.log)

$(TOP_CORNER_SPEF) &: $(TOP_FINAL) $(call content,flow/corner_spef.tcl flow/common.tcl)
	LEVEL=ldc_top BUILD_DIR=$(TOP_DIR) tclsh flow/corner_spef.tcl $(TOP_DIR)/spef/ldc_top.spef

# Each test view reads the lane's view of the same mode and corner.
TOP_TEST_VIEWS := $(foreach mode,$(TEST_MODES),$(foreach corner,$(VIEW_CORNERS),$(TOP_DIR)/ldc_top_$(mode)_$(corner).lib))

$(TOP_TEST_VIEWS): $(TOP_DIR)/ldc_top_%.lib: $(TOP_FINAL) $(LANE_DIR)/ldc_lane_%.lib \
    $(call content,flow/test_views.tcl $(foreach mode,$(TEST_MODES),constraints/ldc_top_$(mode).sdc) constraints/ldc_top.sdc)
	$(call test_view_of,$*) $(call TOP_LAYOUT,flow/test_views.tcl,$(TOP_DIR)/test_views_$*.log)

.PHONY: ldc_top.cts ldc_top.grt ldc_top.route ldc_top.eco ldc_top.final ldc_top.gds ldc_top.views
ldc_top.cts: $(TOP_DIR)/5_cts.odb
ldc_top.grt: $(TOP_DIR)/5_1_grt.odb
ldc_top.route: $(TOP_DIR)/5_2_route.odb
ldc_top.eco: $(TOP_DIR)/5_3_eco.odb
ldc_top.final: $(TOP_FINAL)
ldc_top.gds: $(TOP_DIR)/6_final.gds
ldc_top.views: $(TOP_VIEWS) $(TOP_TEST_VIEWS)

# HAND-OFF
# Both levels' views in one folder, with a manifest of file, level, corner or mode,
# release, commit and checksum. The base's views are the reference and name no release;
# the delivered block's are gathered by make handoff-$(GRADE) (HAND-OFF OF THE GRADE).
RELEASE := reference
HANDOFF := $(BUILD)/handoff
.PHONY: handoff handoff-check
handoff: lane top
	$(PYTHON) flow/handoff.py --build $(BUILD) --out $(HANDOFF) --release $(RELEASE)

# The gathered views are read back: each abstract in a fresh router session with the
# technology LEF, each mode's SDC on the hand-off netlist, and each timing view against
# flat timing of the hand-off netlists and extractions, port by port, at every corner,
# the shift and capture views in their own mode. HANDOFF_PLANT=1 runs the same on a
# copy with a pin dropped from the lane's abstract, one arc of the lane's slow view and
# one of the top's slow shift view moved 100 ps, where it must fail.
HANDOFF_PLANT ?=
HANDOFF_RUNS = $(BUILD)/handoff_check/$(if $(HANDOFF_PLANT),planted,views)
HANDOFF_VIEWS = $(if $(HANDOFF_PLANT),$(HANDOFF_RUNS)/views,$(HANDOFF))
HANDOFF_CORNERS := slow typ fast
HANDOFF_TIMING_MODES := func $(TEST_MODES)
HANDOFF_TOLERANCE := 0.015
HANDOFF_TOP_DEF ?=
HANDOFF_LANE_DEF ?=
# The period of core_clk and of the lane's clk in the port timing sessions, 8.47 ns unless set
HANDOFF_PERIOD ?=
define handoff_readback
	rm -rf $(HANDOFF_RUNS) && mkdir -p $(HANDOFF_RUNS)
	$(if $(HANDOFF_PLANT),$(PYTHON) tests/handoff/handoff_check.py plant --views $(HANDOFF) --out $(HANDOFF_VIEWS))
	for level in ldc_lane ldc_top; do \
	    HANDOFF_LEVEL=$$level HANDOFF_LEF=$(HANDOFF_VIEWS)/$$level/$$level.lef HANDOFF_OUT=$(HANDOFF_RUNS)/$${level}_lef.tsv \
	        $(call timing_session,tests/handoff/lef_readback.tcl,$(HANDOFF_RUNS)/$${level}_lef.log) \
	        || echo "abstract session of $$level stopped"; \
	    for mode in $(VIEW_MODES); do \
	        LEVEL=$$level BUILD_DIR=$(HANDOFF_RUNS) HANDOFF_MODE=$$mode HANDOFF_VIEWS=$(HANDOFF_VIEWS) \
	            HANDOFF_OUT=$(HANDOFF_RUNS)/$${level}_$${mode}_sdc.tsv \
	            $(call timing_session,tests/handoff/sdc_readback.tcl,$(HANDOFF_RUNS)/$${level}_$${mode}_sdc.log) \
	            || echo "constraints session of $$level in $$mode stopped"; \
	    done; \
	    for mode in $(HANDOFF_TIMING_MODES); do for corner in $(HANDOFF_CORNERS); do for source in flat model; do \
	        run=$(HANDOFF_RUNS)/$${level}_$${mode}_$${corner}_$$source; \
	        LEVEL=$$level BUILD_DIR=$(HANDOFF_RUNS) HANDOFF_SOURCE=$$source HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	            HANDOFF_VIEWS=$(HANDOFF_VIEWS) HANDOFF_OUT=$$run.tsv$(if $(HANDOFF_PERIOD), HANDOFF_PERIOD=$(HANDOFF_PERIOD)) \
	            $(call timing_session,tests/handoff/port_timing.tcl,$$run.log) \
	            || echo "$$source session of $$level in $$mode at $$corner stopped"; \
	    done; done; done; \
	done
	$(PYTHON) tests/handoff/handoff_check.py report --views $(HANDOFF_VIEWS) --runs $(HANDOFF_RUNS) --build $(BUILD) \
	    --corners "$(HANDOFF_CORNERS)" --modes "$(VIEW_MODES)" --timing-modes "$(HANDOFF_TIMING_MODES)" \
	    --tolerance $(HANDOFF_TOLERANCE) $(if $(HANDOFF_TOP_DEF),--top-def $(HANDOFF_TOP_DEF))$(if $(HANDOFF_LANE_DEF), --lane-def $(HANDOFF_LANE_DEF))
	$(MAKE) --no-print-directory gds-readback HANDOFF=$(HANDOFF)
endef

handoff-check: handoff
	$(handoff_readback)

# Each level's GDS is read back in KLayout against its abstract, the layer map of the
# merge and the layers that the kit's DRC and LVS decks read. gds-readback-planted runs it
# on copies with the lane's top cell renamed and a box on a layer that no deck reads, and
# one pin of the top moved 10 um, label and shapes together, and fails unless both copies
# fail for those reasons.
GDS_READBACK = $(PYTHON_EXE) tests/handoff/gds_readback.py --map $(PLATFORM_DIR)/sg13g2.map \
    --decks $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
GDS_PLANTED = $(BUILD)/handoff_check/planted_gds
GDS_EXPECT_ldc_lane := 'top cell is ldc_lane_planted, not ldc_lane' '1000/0 holds 1 shapes'
GDS_EXPECT_ldc_top := 'pin m_axis_tdata\[3\] shape .* not covered on 30/2' 'pin m_axis_tdata\[3\] label .* lies outside'
.PHONY: gds-readback gds-readback-planted
gds-readback:
	$(GDS_READBACK) check --views $(HANDOFF)

gds-readback-planted:
	$(GDS_READBACK) plant --views $(HANDOFF) --out $(GDS_PLANTED)
	@caught=0; \
	$(foreach level,ldc_lane ldc_top, \
	    log=$(GDS_PLANTED)/$(level).log; \
	    $(GDS_READBACK) check --views $(GDS_PLANTED) --levels $(level) > $$log 2>&1; status=$$?; \
	    missed=0; for pattern in $(GDS_EXPECT_$(level)); do \
	        if line=$$(grep -m1 "^FAIL $(level): $$pattern" $$log); then echo "$(level): $$line"; else missed=1; fi; \
	    done; \
	    if [ $$status -ne 0 ] && [ $$missed -eq 0 ]; then caught=$$((caught + 1)); \
	    else echo "$(level): planted fault not caught, see $$log"; fi;) \
	if [ $$caught -eq 2 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "GDS read-back on planted copies: $$caught of 2 caught $$verdict"; \
	[ $$verdict = PASS ]

# EQUIVALENCE
# The placed lane, scan included, against its RTL with scan_en held low.
REAL_BUILD = $(shell mkdir -p $(BUILD) && readlink -f $(BUILD))
LANE_EQUIV = $(REAL_BUILD)/ldc_lane/equiv
LANE_LIBS := $(SLOW_LIB) $(foreach sram,$(LANE_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)

.PHONY: ldc_lane.equiv
ldc_lane.equiv: $(BUILD)/ldc_lane/equiv/passed
$(BUILD)/ldc_lane/equiv/passed: $(BUILD)/ldc_lane/4_place.odb $(call content,flow/equiv_netlist.tcl tools/tools.mk)
	rm -rf $(LANE_EQUIV) && mkdir -p $(LANE_EQUIV)/in
	cp -r $(BUILD)/ldc_lane/synth/hints $(LANE_EQUIV)/in/hints
	$(call reference,ldc_lane,$(BUILD)/ldc_lane/synth/rtl.f,$(LANE_EQUIV)/in/ref.v,$(LANE_LIBS)) > $(LANE_EQUIV)/ref.log 2>&1
	LEVEL=ldc_lane BUILD_DIR=$(BUILD)/ldc_lane EQUIV_NETLIST=$(LANE_EQUIV)/in/netlist.v \
	    $(call layout,flow/equiv_netlist.tcl,$(LANE_EQUIV)/netlist.log)
	$(call equiv_job,ldc_lane,clk,$(LANE_LIBS)) > $(LANE_EQUIV)/job.yaml
	$(call prove,$(LANE_EQUIV)) > $(LANE_EQUIV)/equiv.log 2>&1 || { tail -20 $(LANE_EQUIV)/equiv.log; exit 1; }
	tail -1 $(LANE_EQUIV)/equiv.log
	touch $@

# CHECKS
# Sign-off runs keep their own folders, so that one does not empty another's.
CHECKS := $(BUILD)/checks
SIGNOFF := signoff
SIGNOFF_CORES := -j $(TOOL_THREADS)
OPENROAD := env QT_QPA_PLATFORM=offscreen openroad -no_splash

.PHONY: check-floorplan signoff-quick early picture
check-floorplan: ldc_lane.place
	BUILD_DIR=$(BUILD)/ldc_lane $(OPENROAD) -exit tests/check_floorplan.tcl > $(BUILD)/ldc_lane/check_floorplan.log 2>&1 \
	    || { grep -v '^\[INFO' $(BUILD)/ldc_lane/check_floorplan.log; exit 1; }
	grep -v '^\[INFO' $(BUILD)/ldc_lane/check_floorplan.log | grep -v '^PASS'

signoff-quick:
	$(SIGNOFF) run $(SIGNOFF_CORES) signoff/ldc_lane.toml --only lock,design,bench,coverage,mutants --out $(CHECKS)/ldc_lane
	$(SIGNOFF) run $(SIGNOFF_CORES) signoff/ldc_top.toml --only lock,design,bench,coverage,mutants --out $(CHECKS)/ldc_top

early: ldc_lane.place ldc_top.synth $(LANE_VIEWS)
	$(SIGNOFF) run $(SIGNOFF_CORES) signoff/ldc_lane.toml --early $(BUILD)/ldc_lane/4_place.def --out $(CHECKS)/ldc_lane.early
	$(SIGNOFF) run $(SIGNOFF_CORES) signoff/ldc_top.toml --early $(BUILD)/ldc_top/synth/ldc_top.v --out $(CHECKS)/ldc_top.early

picture: ldc_lane.place
	DEF=$(BUILD)/ldc_lane/4_place.def IMAGE=$(REAL_BUILD)/ldc_lane/4_place.png \
	    MACRO_LEFS="$(foreach sram,$(LANE_SRAMS),$(SRAM_DIR)/lef/$(sram).lef)" \
	    $(OPENROAD) -exit flow/picture.tcl > $(BUILD)/ldc_lane/picture.log 2>&1

# The README's picture of the routed top, committed as doc/images/ldc_top.png: cell
# density as active area, macros and pins, with the grid's top metals dimmed.
.PHONY: picture-top
picture-top: $(TOP_DIR)/6_final.gds
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/floorplan_picture.py $(TOP_DIR)/6_final.gds doc/images/ldc_top.png 1000

# SIMULATION
# One run of the testbench in the team's simulator, in four states, as make sim TEST=NAME.
TEST ?= workload
.PHONY: sim
sim:
	mkdir -p $(BUILD)/sim
	printf '%s\n' -f tb/kit_models.f $(RTL_ldc_top) tb/ldc_tb.sv > $(BUILD)/sim/files.f
	$(call simulate,$(BUILD)/sim/files.f,ldc_tb,+test=$(TEST) +period_ns=8.47) > $(BUILD)/sim/$(TEST).log 2>&1 \
	    || { tail -20 $(BUILD)/sim/$(TEST).log; exit 1; }
	tail -1 $(BUILD)/sim/$(TEST).log

# BUCKET RUNS
# small_bucket, throttle and workload of the patched sources must pass, and small_bucket on
# release 1.0's RTL must fail on the output rate. The patched copy is brought up to date by
# a sub-make, because its rules and folder names are set further down and a prerequisite
# here would expand before them.
BUCKET_DIR = $(BUILD)/bucket_runs
BUCKET_RUNS := patched:small_bucket patched:throttle patched:workload release_1.0:small_bucket
BUCKET_LAG := m_axis fell more than 7 words behind TB_RATE 200 while packets waited
BUCKET_TIMEOUT ?= 1800
.PHONY: bucket-runs
bucket-runs:
	+$(MAKE) --no-print-directory $(ECO_SRC).applied $(ECO_DIR)/design.json $(ECO_DIR)/synth/rtl.f
	mkdir -p $(BUCKET_DIR)
	printf '%s\n' -f tb/kit_models.f $$(cat $(ECO_DIR)/synth/rtl.f) $(ECO_SRC)/tb/ldc_tb.sv > $(BUCKET_DIR)/patched.f
	printf '%s\n' -f tb/kit_models.f $(RTL_ldc_top) tb/ldc_tb.sv > $(BUCKET_DIR)/release_1.0.f
	@expected=0; for run in $(BUCKET_RUNS); do \
	    source=$${run%%:*}; test=$${run#*:}; log=$(BUCKET_DIR)/$$source.$$test.log; \
	    want="BENCH PASS"; cases=$(ECO_SRC)/tests/cases; \
	    [ $$source = patched ] || { want="BENCH FAIL on the output rate"; cases=tests/cases; }; \
	    start=$${EPOCHREALTIME/./}; \
	    timeout $(BUCKET_TIMEOUT) $(call simulate,$(BUCKET_DIR)/$$source.f,ldc_tb,+test=$$test +period_ns=8.47 +cases=$$cases) \
	        > $$log 2>&1; status=$$?; tenths=$$(( ($${EPOCHREALTIME/./} - start) / 100000 )); \
	    if [ $$status -eq 124 ]; then got="time-out after $(BUCKET_TIMEOUT) s"; \
	    elif [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH FAIL' $$log; then got="BENCH PASS"; \
	    elif grep -q '^BENCH FAIL$$' $$log && grep -qF '$(BUCKET_LAG)' $$log; then got="BENCH FAIL on the output rate"; \
	    elif grep -q '^BENCH FAIL$$' $$log; then got="BENCH FAIL on another check"; \
	    else got="no bench verdict, exit $$status"; fi; \
	    if [ "$$got" = "$$want" ]; then expected=$$((expected + 1)); verdict="as expected"; \
	    else verdict="UNEXPECTED, wanted $$want, see $$log"; fi; \
	    echo "$$source $$test: $$got $$verdict ($$((tenths / 10)).$$((tenths % 10)) s)"; \
	done; \
	if [ $$expected -eq $(words $(BUCKET_RUNS)) ]; then echo "bucket runs: $$expected as expected: PASS"; \
	else echo "bucket runs: $$expected of $(words $(BUCKET_RUNS)) as expected: FAIL"; exit 1; fi

# RESET X CHECK
# Four-state simulation from an unknown start: no control output of the top is unknown
# once the resets have acted. It runs on release 1.0's RTL and on the patched copy, which a
# sub-make brings up to date. xcheck-faults requires each fault run
# to fail with exactly the findings listed for it. A run without a verdict fails both.
XCHECK_DIR = $(BUILD)/xcheck
XCHECK_SOURCES := release_1.0 patched
XCHECK_FAULTS := ring_reset short_ring_reset
XCHECK_FINDINGS_ring_reset := core reset ready,power-on ready,ring_out_ack,ring_out_data,ring_out_valid,s_axis_tready held
XCHECK_FINDINGS_short_ring_reset := ring_out_valid
# plusargs for a run by hand
XCHECK_ARGS ?=
.PHONY: xcheck xcheck-faults xcheck-files
xcheck-files:
	+$(MAKE) --no-print-directory $(ECO_DIR)/synth/rtl.f
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' -f tb/kit_models.f $(RTL_ldc_top) tests/reset_xcheck/xcheck_tb.sv > $(XCHECK_DIR)/release_1.0.f
	printf '%s\n' -f tb/kit_models.f $$(cat $(ECO_DIR)/synth/rtl.f) tests/reset_xcheck/xcheck_tb.sv > $(XCHECK_DIR)/patched.f

xcheck: xcheck-files
	@failed=; for source in $(XCHECK_SOURCES); do \
	    log=$(XCHECK_DIR)/$$source.log; \
	    $(call reset_xcheck,$(XCHECK_DIR)/$$source.f,$(XCHECK_ARGS)) > $$log 2>&1; status=$$?; \
	    verdict=$$(tail -1 $$log); echo "$$source: $$verdict"; \
	    [ $$status -eq 0 ] && [ "$$verdict" = "XCHECK PASS" ] || { tail -20 $$log; failed="$$failed $$source"; }; \
	done; \
	[ -z "$$failed" ] || { echo "reset X check failed on$$failed: FAIL"; exit 1; }

xcheck-faults: xcheck-files
	@failed=; \
	$(foreach fault,$(XCHECK_FAULTS),want='$(XCHECK_FINDINGS_$(fault))'; for source in $(XCHECK_SOURCES); do \
	    log=$(XCHECK_DIR)/$$source.$(fault).log; \
	    $(call reset_xcheck,$(XCHECK_DIR)/$$source.f,+fault=$(fault)) > $$log 2>&1; status=$$?; \
	    found=$$(sed -n 's/^XCHECK \(.*\): [0-9]* findings$$/\1/p' $$log | LC_ALL=C sort | paste -sd, -); \
	    verdict=$$(tail -1 $$log); echo "$$source +fault=$(fault): $$verdict"; \
	    if [ $$status -eq 0 ] || [[ $$verdict != "XCHECK FAIL "* ]] || [ "$$found" != "$$want" ]; then \
	        echo "  wanted a failure on $$want, got findings on $${found:-nothing} and exit $$status, see $$log"; \
	        failed="$$failed $$source/$(fault)"; fi; \
	done;) \
	[ -z "$$failed" ] || { echo "reset X check faults not caught as listed:$$failed: FAIL"; exit 1; }; \
	echo "reset X check faults: $$(( $(words $(XCHECK_FAULTS)) * $(words $(XCHECK_SOURCES)) )) runs failed as listed: PASS"

# The fault runs take seconds, so CI runs them too.
ci: xcheck-faults

# CYCLE BOUNDS
# The input hold of a full block store and the configuration reloads after each reset,
# measured at the top's pins on the patched copy. bounds runs every passing run and prints
# its largest figures. bounds-faults runs the hold check at TB_RATE 100 with the rate
# condition switched off and over 1,000 cycles (too short for a hold), and the reload sweep
# on copies of the patched RTL with one slower configuration crossing each. It requires
# every run to fail on exactly the kinds listed for it. A time-out or a run without a
# verdict fails either target, and an edit that leaves its file unchanged stops bounds-faults.
BOUNDS_DIR = $(BUILD)/bounds
BOUNDS_TIMEOUT ?= 600
BOUNDS_RUNS := hold_256 hold_511 reload
BOUNDS_ARGS_hold_256 := +check=hold +tb_rate=256
BOUNDS_ARGS_hold_511 := +check=hold +tb_rate=511
BOUNDS_ARGS_reload := +check=reload +phases=16
BOUNDS_FAULTS := hold_rate short_hold slow_sender late_request
BOUNDS_FAULT_ARGS_hold_rate := +check=hold +tb_rate=100 +rate_condition=off
BOUNDS_FAULT_ARGS_short_hold := +check=hold +cycles=1000
BOUNDS_FAULT_ARGS_slow_sender := +check=reload +phases=2
BOUNDS_FAULT_ARGS_late_request := +check=reload +phases=2
BOUNDS_FINDINGS_hold_rate := input hold
BOUNDS_FINDINGS_short_hold := coverage
BOUNDS_FINDINGS_slow_sender := core reset,core reset in the reload,core reset in the ring reload,\
    core reset in the ring reload (inputs),overlapping resets,overlapping resets (inputs),ring reset,\
    ring reset in the core reload,ring reset in the core reload (inputs),ring reset in the reload
BOUNDS_FINDINGS_late_request := ring reset,ring reset in the core reload,ring reset in the reload
# The sender of each crossing waits two more of its own cycles after every handshake.
BOUNDS_FILE_slow_sender := rtl/top/config_mailbox.sv
BOUNDS_EDIT_slow_sender := -e 's/settle <= {settle\[0\], 1'"'"'b1};/settle <= {settle[0], !request \&\& !acknowledge_sync};/'
# The request passes a third flop of the receiver's clock before its synchronizer.
BOUNDS_FILE_late_request := rtl/top/config_mailbox.sv
BOUNDS_EDIT_late_request := -e 's/^  logic             request;$$/&\n  logic             request_late;/' \
    -e 's/\.d     (request),/.d     (request_late),/' \
    -e 's/^  \/\/ RECEIVER$$/&\n\n  always_ff @(posedge recv_clk) request_late <= request;/'
.PHONY: bounds bounds-faults bounds-files
bounds-files:
	+$(MAKE) --no-print-directory $(ECO_DIR)/synth/rtl.f
	mkdir -p $(BOUNDS_DIR)
	printf '%s\n' -f tb/kit_models.f $$(cat $(ECO_DIR)/synth/rtl.f) tests/bounds/bounds_tb.sv > $(BOUNDS_DIR)/patched.f

# $(call bounds_run,FILE_LIST,PLUSARGS,LOG) runs the bench with a time-out and sets status and
# tenths (the run time).
bounds_run = start=$${EPOCHREALTIME/./}; \
    timeout $(BOUNDS_TIMEOUT) $(call simulate,$(1),bounds_tb,$(2)) > $(3) 2>&1; status=$$?; \
    tenths=$$(( ($${EPOCHREALTIME/./} - start) / 100000 ))

bounds: bounds-files
	@failed=; \
	$(foreach run,$(BOUNDS_RUNS),log=$(BOUNDS_DIR)/$(run).log; \
	    $(call bounds_run,$(BOUNDS_DIR)/patched.f,$(BOUNDS_ARGS_$(run)),$$log); \
	    figures=$$(sed -n 's/^BOUNDS SUMMARY //p' $$log); \
	    if [ $$status -eq 124 ]; then verdict="time-out after $(BOUNDS_TIMEOUT) s"; \
	    elif [ $$status -eq 0 ] && grep -q '^BOUNDS PASS$$' $$log && ! grep -q '^BOUNDS FAIL' $$log; then verdict=PASS; \
	    elif grep -q '^BOUNDS FAIL' $$log; then verdict=FAIL; \
	    else verdict="no verdict, exit $$status"; fi; \
	    echo "$(run): $${figures:-no figures}: $$verdict ($$((tenths / 10)).$$((tenths % 10)) s)"; \
	    [ "$$verdict" = PASS ] || { grep '^BOUNDS FINDINGS' $$log | sed 's/^/  /'; failed="$$failed $(run)"; };) \
	if [ -n "$$failed" ]; then echo "cycle bounds failed on$$failed, logs in $(BOUNDS_DIR): FAIL"; exit 1; fi; \
	echo "cycle bounds: $(words $(BOUNDS_RUNS)) runs within their bounds: PASS"

bounds-faults: bounds-files
	rm -rf $(BOUNDS_DIR)/planted
	@failed=; \
	$(foreach fault,$(BOUNDS_FAULTS),files=$(BOUNDS_DIR)/patched.f; log=$(BOUNDS_DIR)/fault_$(fault).log; \
	    $(if $(BOUNDS_EDIT_$(fault)),copy=$(BOUNDS_DIR)/planted/$(fault); file=$(BOUNDS_FILE_$(fault)); \
	        mkdir -p $$copy; cp -r $(ECO_SRC)/rtl $$copy/rtl; sed -i $(BOUNDS_EDIT_$(fault)) $$copy/$$file; \
	        if cmp -s $$copy/$$file $(ECO_SRC)/$$file; then echo "$(fault): the edit did not apply to $$file: FAIL"; exit 1; fi; \
	        files=$$copy/files.f; log=$$copy/bounds.log; \
	        { printf '%s\n' -f tb/kit_models.f; sed 's|^$(ECO_SRC)/rtl/|'$$copy'/rtl/|' $(ECO_DIR)/synth/rtl.f; \
	          echo tests/bounds/bounds_tb.sv; } > $$files;) \
	    $(call bounds_run,$$files,$(BOUNDS_FAULT_ARGS_$(fault)),$$log); \
	    want=$$(echo '$(BOUNDS_FINDINGS_$(fault))' | sed 's/, */,/g' | tr , '\n' | LC_ALL=C sort | paste -sd, -); \
	    found=$$(sed -n 's/^BOUNDS FINDINGS \([^:]*\): .*/\1/p' $$log | LC_ALL=C sort | paste -sd, -); \
	    if [ $$status -eq 124 ]; then got="time-out after $(BOUNDS_TIMEOUT) s"; \
	    elif [ $$status -eq 0 ] || ! grep -q '^BOUNDS FAIL' $$log; then got="no failure, exit $$status"; \
	    elif [ "$$found" != "$$want" ]; then got="failed on $${found:-nothing}, wanted $$want"; \
	    else got="failed as listed"; fi; \
	    echo "$(fault): $$got ($$((tenths / 10)).$$((tenths % 10)) s)"; \
	    grep '^BOUNDS FINDINGS' $$log | sed 's/^BOUNDS FINDINGS /  /'; \
	    [ "$$got" = "failed as listed" ] || failed="$$failed $(fault)";) \
	if [ -n "$$failed" ]; then echo "cycle bound faults not caught as listed:$$failed: FAIL"; exit 1; fi; \
	echo "cycle bound faults: $(words $(BOUNDS_FAULTS)) runs failed as listed: PASS"

ci: bounds-faults

# REST BENCH
# The white-box bench of the clock gates and credits at rest, in the team's simulator.
# rest-bench-planted runs it on copies of the RTL with one known fault each (a credit lost
# when a release and a header of one channel meet, the back end's busy stuck at 1, the
# reader's wait at a disabled channel 31 dropped, the frame's copy of the enables taken at
# every edge) and fails unless every copy fails.
REST_DIR = $(BUILD)/rest_bench
REST_SEEDS = 1 2 3 4
REST_FAULTS = credits busy last_wait frame_copy
REST_FILE_credits = rtl/lane/slot_credits.sv
REST_EDIT_credits = s/!(rel_valid && rel_chan == 5.(c))/1/
REST_FILE_busy = rtl/lane/lane_back.sv
REST_EDIT_busy = s/assign busy = blk_valid ||/assign busy = 1 ||/
REST_FILE_last_wait = rtl/lane/block_store.sv
REST_EDIT_last_wait = s/!channel_written : last_wait)/!channel_written : 0)/
REST_FILE_frame_copy = rtl/lane/block_store.sv
REST_EDIT_frame_copy = s/end else if (write_valid && position == 9.d0 && write_frame\[0\] == slot\[0\])/end else if (1)/
.PHONY: rest-bench rest-bench-planted
rest-bench:
	mkdir -p $(REST_DIR)
	printf '%s\n' -f tb/kit_models.f $(RTL_ldc_top) tb/rest_probes.sv tb/rest_tb.sv > $(REST_DIR)/files.f
	$(foreach seed,$(REST_SEEDS), \
	    $(call simulate,$(REST_DIR)/files.f,rest_tb,+seed=$(seed) +period_ns=8.47) > $(REST_DIR)/rest_$(seed).log 2>&1 \
	        || { tail -20 $(REST_DIR)/rest_$(seed).log; exit 1; }; \
	    echo "seed $(seed): $$(tail -1 $(REST_DIR)/rest_$(seed).log)";)

rest-bench-planted:
	rm -rf $(REST_DIR)/planted
	@caught=0; \
	$(foreach fault,$(REST_FAULTS), \
	    copy=$(REST_DIR)/planted/$(fault); file=$(REST_FILE_$(fault)); \
	    mkdir -p $$copy; cp -r rtl $$copy/rtl; sed -i '$(REST_EDIT_$(fault))' $$copy/$$file; \
	    if cmp -s $$copy/$$file $$file; then echo "$(fault): the edit did not apply to $$file"; else \
	        printf '%s\n' -f tb/kit_models.f $(patsubst rtl/%,$$copy/rtl/%,$(RTL_ldc_top)) tb/rest_probes.sv tb/rest_tb.sv \
	            > $$copy/files.f; \
	        $(call simulate,$$copy/files.f,rest_tb,+seed=1 +period_ns=8.47) > $$copy/rest.log 2>&1; \
	        if grep -q '^BENCH FAIL' $$copy/rest.log && ! grep -q '^BENCH PASS' $$copy/rest.log; then \
	            caught=$$((caught + 1)); echo "$(fault): $$(grep -m1 '^ERROR' $$copy/rest.log)"; \
	        else echo "$(fault): not caught, see $$copy/rest.log"; fi; \
	    fi;) \
	if [ $$caught -eq $(words $(REST_FAULTS)) ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "rest bench on planted faults: $$caught of $(words $(REST_FAULTS)) caught $$verdict"; \
	[ $$verdict = PASS ]

# SURVIVOR TRACE
# Port waveforms of the top and of every lane, hashed at intervals by port_trace.sv, for the
# RTL and for copies of it with one of the lane's control mutants that the testbench leaves
# alive. Every run of the testbench and the rest bench at seeds 1 to 4 is compared with the
# unmutated RTL's. planted_credits, the rest bench's credit fault, must show a difference.
# Each edit fails when it leaves its file unchanged. The odd block store's controller
# gets a renamed copy of its module and wrapper, because the even store shares them.
TRACE_DIR = $(BUILD)/survivor_trace
TRACE_MUTANTS = bist_active store_busy fetch_word_reset select_busy store_wait odd_load_b coder_length
TRACE_PLANTED = planted_credits
TRACE_EDIT_bist_active = edit lane/lane_bist.sv "s/assign active = bist_hold | bist_en | bist_valid | bist_clear |/assign active = 1'b1 |/"
TRACE_EDIT_store_busy = edit lane/block_store.sv "s/assign busy = !read_waits_input | even_wr_en | odd_wr_en | read_valid | macro_valid |/assign busy = 1'b1 |/"
TRACE_EDIT_fetch_word_reset = edit lane/context_fetch.sv '/^      word_valid  <= 1.b0;$$/d'
TRACE_EDIT_select_busy = edit lane/option_select.sv "s/assign busy = term_valid | sums_valid | final_valid;/assign busy = term_valid | sums_valid | 1'b0;/"
TRACE_EDIT_store_wait = edit lane/block_store.sv "s/(channel_enabled ? !channel_written : last_wait)/(channel_enabled ? 1'b0 : last_wait)/"
TRACE_EDIT_odd_load_b = \
    clone common/sram_2p_ctrl.sv common/sram_2p_ctrl_odd.sv 's/^module sram_2p_ctrl \#/module sram_2p_ctrl_odd \#/'; \
    edit common/sram_2p_ctrl_odd.sv 's/func_read | (bist_read & ~bist_port)/func_read | bist_read/'; \
    clone common/sram_2p_256x16.sv common/sram_2p_256x16_odd.sv 's/^module sram_2p_256x16 /module sram_2p_256x16_odd /'; \
    edit common/sram_2p_256x16_odd.sv 's/^  sram_2p_ctrl \#/  sram_2p_ctrl_odd \#/'; \
    edit lane/ldc_lane.sv 's/sram_2p_256x16 u_store_odd/sram_2p_256x16_odd u_store_odd/'
TRACE_EDIT_coder_length = edit lane/block_coder.sv "s/^      length_valid <= 1'b0;/      length_valid <= 1'b1;/"
TRACE_EDIT_planted_credits = edit lane/slot_credits.sv '$(REST_EDIT_credits)'
trace_editors = \
    edit() { cp $$1 $$1.before; sed -i "$$2" $$1; if cmp -s $$1 $$1.before; then echo "$$1: $$2 did not apply"; exit 1; fi; \
        rm $$1.before; }; \
    clone() { sed "$$3" $$1 > $$2; if cmp -s $$1 $$2; then echo "$$2: $$3 did not apply"; exit 1; fi; \
        echo $(@D)/rtl/$$2 >> ../added.f; }
.PHONY: survivor-trace
survivor-trace: $(addprefix $(TRACE_DIR)/,$(addsuffix /done,original $(TRACE_MUTANTS) $(TRACE_PLANTED)))
	set -o pipefail; $(PYTHON) tests/survivor_trace/compare.py $(TRACE_DIR) $(TRACE_MUTANTS) $(TRACE_PLANTED) \
	    $(addprefix --planted ,$(TRACE_PLANTED)) | tee $(TRACE_DIR)/compare.txt

$(TRACE_DIR)/runs.txt: designs/ldc_lane.json FORCE
	mkdir -p $(@D)
	$(PYTHON) -c 'import json, re, sys; [print(re.sub(r"\+\w+=", "", args).replace(" ", "_"), "ldc_tb", args) for args in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $< > $@
	$(foreach seed,$(REST_SEEDS),echo "rest_$(seed) rest_tb +seed=$(seed)" >> $@;)

$(TRACE_DIR)/%/done: $(TRACE_DIR)/runs.txt FORCE
	$(if $(filter original,$*)$(TRACE_EDIT_$*),,$(error no edit for survivor trace variant $*))
	rm -rf $(@D)
	mkdir -p $(@D)
	touch $(@D)/added.f
	$(if $(TRACE_EDIT_$*),set -e; cp -r rtl $(@D)/rtl; cd $(@D)/rtl; $(trace_editors); $(TRACE_EDIT_$*))
	$(if $(TRACE_EDIT_$*),diff -r rtl $(@D)/rtl > $(@D)/edit.diff; [ $$? -eq 1 ])
	rtl_files="$(if $(TRACE_EDIT_$*),$(patsubst rtl/%,$(@D)/rtl/%,$(RTL_ldc_top)),$(RTL_ldc_top)) $$(cat $(@D)/added.f)"; \
	printf '%s\n' -f tb/kit_models.f $$rtl_files tests/survivor_trace/port_trace.sv tb/ldc_tb.sv > $(@D)/ldc_tb.f; \
	printf '%s\n' -f tb/kit_models.f $$rtl_files tb/rest_probes.sv tests/survivor_trace/port_trace.sv tb/rest_tb.sv > $(@D)/rest_tb.f
	while read -r name top args; do \
	    $(call simulate,$(@D)/$$top.f,$$top,$$args +period_ns=8.47) > $(@D)/$$name.log 2>&1; echo $$? > $(@D)/$$name.rc; \
	    echo "$*: $$name $$(grep -m1 '^BENCH' $(@D)/$$name.log || echo 'no verdict')"; \
	done < $<
	touch $@

# One run of the unmutated RTL and of one variant, as left by survivor-trace, with every
# settled port change from TRACE_FROM_NS to TRACE_TO_NS printed, and the first lines that
# differ. Lines that only toggle a clock are left out of the listing.
TRACE_VARIANT ?= planted_credits
TRACE_RUN ?= rest_1
TRACE_FROM_NS ?= 50000
TRACE_TO_NS ?= 60000
.PHONY: survivor-window
survivor-window: $(TRACE_DIR)/runs.txt
	@mkdir -p $(TRACE_DIR)/window
	set -- $$(grep "^$(TRACE_RUN) " $<); [ -n "$$2" ] || { echo "no run $(TRACE_RUN) in $<"; exit 1; }; \
	for variant in original $(TRACE_VARIANT); do \
	    [ -f $(TRACE_DIR)/$$variant/done ] || { echo "$$variant: run make survivor-trace first"; exit 1; }; \
	    log=$(TRACE_DIR)/window/$$variant.$(TRACE_RUN).log; \
	    $(call simulate,$(TRACE_DIR)/$$variant/$$2.f,$$2,$${*:3} +period_ns=8.47 +trace_from_ns=$(TRACE_FROM_NS) +trace_to_ns=$(TRACE_TO_NS)) \
	        > $$log 2>&1; \
	    grep '^PORT CHANGE' $$log | grep -Ev ' (clk|core_clk|ring_clk)=[01]$$' | sort -s -k3,3n -k5,5 > $${log%.log}.changes; \
	    [ -s $${log%.log}.changes ] || { echo "$$log: no port change in the window"; exit 1; }; \
	done; \
	diff $(TRACE_DIR)/window/original.$(TRACE_RUN).changes $(TRACE_DIR)/window/$(TRACE_VARIANT).$(TRACE_RUN).changes | head -20

# SIGN-OFF
# The delivered block: both levels of the 125 MHz grade to GDS and views (with the base
# levels as far as the abstracts that the grade reads), the whole sign-off of the grade's
# lane and top and the project's own checks on them, then both levels' sign-off at 118 MHz.
# The grade top's run finds the grade lane's in build/signoff/ldc_lane_125. The ECO's
# stages are not run here.
# make signoff-base signs off the base reference in the same way; make signoff does not.
.PHONY: signoff signoff-base own-checks
# SIGNOFF_ARGS=--record writes the runs' figures into runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: grade model-check xcheck xcheck-faults bucket-runs bounds bounds-faults
	$(MAKE) --no-print-directory grade-signoff
	$(MAKE) --no-print-directory own-checks-$(GRADE)
	$(MAKE) --no-print-directory signoff-118

signoff-base: lane top
	$(SIGNOFF) run $(SIGNOFF_CORES) $(SIGNOFF_ARGS) signoff/ldc_lane.toml
	$(SIGNOFF) run $(SIGNOFF_CORES) $(SIGNOFF_ARGS) signoff/ldc_top.toml
	$(MAKE) --no-print-directory own-checks

# The project's own checks of the final layouts, each run even when another fails.
OWN_CHECKS := scan-shift scan-capture flat-timing clock-check clock-check-signoff layout-check tm2-spacing tap-check antenna-strict power-checks bist-netlist handoff-check
own-checks:
	@failed=; for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed: FAIL"; exit 1; fi; \
	echo "own checks: $(words $(OWN_CHECKS)) passed: PASS"

# REFERENCE MODEL
# The model's own hand-computed cases, the corner-turn schedule at both values of N,
# and the committed test cases against a fresh generation.
.PHONY: model-check
model-check:
	$(PYTHON) model/selftest.py
	$(PYTHON) model/corner_turn.py
	$(PYTHON) model/gen_cases.py --check

# CI
# The model checks, the reset X check, the quick sign-off checks of both levels, the lane through
# placement with its equivalence check, the early sign-off of both levels, the
# floorplan check, the grade's configurations and the bucket runs.
ci: model-check xcheck signoff-quick ldc_lane.place ldc_lane.equiv early check-floorplan grade-quick bucket-runs bounds

clean-flow:
	rm -rf $(BUILD)/ldc_lane $(BUILD)/ldc_top

# SCAN SHIFT
# The shift bench flushes a random stream through every chain of a level's routed netlist
# and checks each cell and scan output against the level's chain description. The capture
# bench loads random patterns with random functional inputs, pulses one group's scan clock
# per pattern with scan_en low and checks every cell and the unloaded scan outputs. The views come from SCAN_VIEW_DIR
# (ldc_lane/ and ldc_top/ below it). SCAN_BREAK=CHAIN:INDEX:cut, CHAIN:INDEX:order or
# CHAIN:INDEX:data rewires that chain in a copy of the netlist before the run, and
# SCAN_HOLD=PIN:VALUE holds a pin against the description.
SCAN_VIEW_DIR ?= $(BUILD)
SCAN_BREAK ?=
SCAN_HOLD ?=
SCAN_SHIFT_ARGS ?=
SCAN_CAPTURE_ARGS ?=
SCAN_SHIFT_DIR = $(BUILD)/scan_shift
SCAN_CAPTURE_DIR = $(BUILD)/scan_capture
SCAN_LANE_ARGS = --netlist $(SCAN_VIEW_DIR)/ldc_lane/ldc_lane.v --scan $(SCAN_VIEW_DIR)/ldc_lane/ldc_lane_scan.txt
SCAN_TOP_ARGS = --netlist $(SCAN_VIEW_DIR)/ldc_top/ldc_top.v --lane-netlist $(SCAN_VIEW_DIR)/ldc_lane/ldc_lane.v \
    --scan $(SCAN_VIEW_DIR)/ldc_top/ldc_top_scan.txt

# $(call scan_shift_level,MODULE,GENERATOR_ARGS,SHIFT|CAPTURE)
define scan_shift_level
	@out=$(SCAN_$(3)_DIR)/$(1)$(if $(SCAN_BREAK)$(SCAN_HOLD),_broken); \
	$(PYTHON) tests/scan_shift/gen_bench.py --module $(1) $(2) --out $$out $(if $(SCAN_BREAK),--break $(SCAN_BREAK)) \
	    $(addprefix --hold ,$(SCAN_HOLD)) $(if $(filter CAPTURE,$(3)),--capture) \
	    || { echo "SCAN $(3) $(1): no bench FAIL"; exit 1; }; \
	start=$$(date +%s%N); \
	$(call scan_shift,$$out/files.f,$(SCAN_$(3)_ARGS)) > $$out/sim.log 2>&1; status=$$?; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	summary=$$(grep '^SCAN $(3)' $$out/sim.log | tail -1); \
	echo "$(1): simulation took $$milliseconds ms and exited $$status, log in $$out/sim.log"; \
	if [ $$status -eq 0 ] && [[ $$summary == *PASS ]]; then echo "$$summary"; exit 0; fi; \
	grep -v '^SCAN $(3)' $$out/sim.log | tail -12; \
	if [[ $$summary == *FAIL ]]; then echo "$$summary"; else echo "SCAN $(3) $(1): simulator exit $$status FAIL"; fi; \
	exit 1
endef

.PHONY: scan-shift scan-shift-lane scan-shift-top scan-capture scan-capture-lane scan-capture-top
scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane:
	$(call scan_shift_level,ldc_lane,$(SCAN_LANE_ARGS),SHIFT)

scan-shift-top:
	$(call scan_shift_level,ldc_top,$(SCAN_TOP_ARGS),SHIFT)

scan-capture: scan-capture-lane scan-capture-top

scan-capture-lane:
	$(call scan_shift_level,ldc_lane,$(SCAN_LANE_ARGS),CAPTURE)

scan-capture-top:
	$(call scan_shift_level,ldc_top,$(SCAN_TOP_ARGS),CAPTURE)

# TIMED SHIFT
# The shift bench on the same netlists with the cells' specify blocks on and the delays
# and limits of SCAN_TIMED_SDF, written from the layout at SCAN_TIMED_CORNER (slow or
# fast). The top's file holds its lanes' cells as well. A run fails on a timing-check
# violation, an unknown value or a wrong bit, when the SDF leaves a cell instance, path,
# wire or check unannotated, and when it ends without the bench's verdict or runs past
# SCAN_TIMED_TIMEOUT seconds. The run reads a copy of the SDF without the chain cells' D
# checks, which scan_en masks. SCAN_TIMED_SLOW_CELL=CHAIN:INDEX:NS gives one chain cell a
# clock-to-output of NS ns in that copy. SCAN_BREAK and SCAN_HOLD act as above.
SCAN_TIMED_CORNER ?= slow
SCAN_TIMED_SDF ?=
SCAN_TIMED_SLOW_CELL ?=
SCAN_TIMED_TIMEOUT ?= 1800
SCAN_TIMED_DIR = $(BUILD)/scan_shift_timed

# $(call scan_timed_level,MODULE,GENERATOR_ARGS) prints the run's figures and ends with
# "MODULE CORNER: passed" or with the reasons why it failed.
define scan_timed_level
	@out=$(SCAN_TIMED_DIR)/$(1)_$(SCAN_TIMED_CORNER)$(if $(SCAN_TIMED_SLOW_CELL)$(SCAN_BREAK)$(SCAN_HOLD),_broken); \
	$(PYTHON) tests/scan_shift/gen_bench.py --module $(1) $(2) --out $$out --timed "$(SCAN_TIMED_SDF)" \
	    $(if $(SCAN_TIMED_SLOW_CELL),--slow-cell $(SCAN_TIMED_SLOW_CELL)) $(if $(SCAN_BREAK),--break $(SCAN_BREAK)) \
	    $(addprefix --hold ,$(SCAN_HOLD)) || { echo "$(1) $(SCAN_TIMED_CORNER): no bench, failed"; exit 1; }; \
	sdf=$$out/shift.sdf; \
	rm -f $$out/violations.tsv; start=$$(date +%s%N); \
	timeout $(SCAN_TIMED_TIMEOUT) $(call scan_shift_timed,$$out/files.f,$(SCAN_TIMED_CORNER),$$sdf,$$out/violations.tsv) \
	    > $$out/sim.log 2>&1; status=$$?; \
	seconds=$$(( ($$(date +%s%N) - start) / 1000000000 )); \
	expected=$$(cat $$out/timed_cells); reasons=; \
	[ $$status -ne 124 ] || reasons="$$reasons, stopped after $(SCAN_TIMED_TIMEOUT) s"; \
	[ $$status -eq 0 ] || reasons="$$reasons, simulator exit $$status"; \
	if ! cells=$$($(call sdf_annotated,$$out/sim.log)); then \
	    echo "$$cells" | cut -c1-700; cells=; reasons="$$reasons, SDF not fully annotated"; \
	elif [ "$$cells" != "$$expected" ]; then reasons="$$reasons, $$cells of $$expected cell instances annotated"; fi; \
	violations=$$($(call timing_violations,$$out/sim.log)); \
	rows=$$([ -f $$out/violations.tsv ] && echo $$(( $$(wc -l < $$out/violations.tsv) - 1 ))); \
	if [ -z "$$violations" ] || [ "$$violations" != "$$rows" ]; then reasons="$$reasons, no count of timing-check violations"; \
	elif [ $$violations -ne 0 ]; then reasons="$$reasons, $$violations timing-check violations"; fi; \
	summary=$$(grep '^SCAN SHIFT' $$out/sim.log | tail -1); \
	if [ -z "$$summary" ]; then reasons="$$reasons, no verdict from the bench"; \
	elif [[ $$summary != *PASS ]]; then reasons="$$reasons, bench $$(grep -oE '[0-9]+ errors \([^)]*\)' <<< "$$summary")"; fi; \
	echo "$(1) $(SCAN_TIMED_CORNER): $$seconds s, $${cells:-?} of $$expected cell instances annotated, $${violations:-?} timing-check violations, log in $$out/sim.log"; \
	[ -z "$$summary" ] || echo "  $${summary% *}"; \
	if [ -z "$$reasons" ]; then echo "$(1) $(SCAN_TIMED_CORNER): passed"; exit 0; fi; \
	[ "$${rows:-0}" -eq 0 ] || head -6 $$out/violations.tsv | sed 's/^/  /'; \
	grep -m6 ' edges is ' $$out/sim.log | sed 's/^ */  /'; \
	echo "$(1) $(SCAN_TIMED_CORNER): failed: $${reasons#, }"; exit 1
endef

.PHONY: scan-shift-timed-lane scan-shift-timed-top
scan-shift-timed-lane:
	$(call scan_timed_level,ldc_lane,$(SCAN_LANE_ARGS))

scan-shift-timed-top:
	$(call scan_timed_level,ldc_top,$(SCAN_TOP_ARGS))

# SCAN VIEWS
# Reruns the two chain description writers on copies of the final layouts, with BUILD
# pointed at the copies so that the top reads the copied lane's description.
# SCAN_VIEWS_FAULT plants a bad input: lane_clock and top_clock give that writer a shift
# SDC that clocks the wrong pins, and lane_description drops the last cell of the lane's
# description before the top's writer reads it.
SCAN_VIEWS_FAULT ?=
SCAN_VIEWS = $(BUILD)/scan_views$(if $(SCAN_VIEWS_FAULT),_$(SCAN_VIEWS_FAULT))
SCAN_LANE_SDC = $(if $(filter lane_clock,$(SCAN_VIEWS_FAULT)),SHIFT_SDC=$(SCAN_VIEWS)/lane_clock.sdc)
SCAN_TOP_SDC = $(if $(filter top_clock,$(SCAN_VIEWS_FAULT)),SHIFT_SDC=$(SCAN_VIEWS)/top_clock.sdc)

.PHONY: scan-views
scan-views:
	rm -rf $(SCAN_VIEWS) && mkdir -p $(SCAN_VIEWS)/ldc_lane $(SCAN_VIEWS)/ldc_top
	cp $(LANE_DIR)/6_final.odb $(LANE_DIR)/scan_chains.txt $(LANE_DIR)/ldc_lane_slow.lib $(SCAN_VIEWS)/ldc_lane/
	cp $(TOP_DIR)/6_final.odb $(TOP_DIR)/scan_chains.txt $(SCAN_VIEWS)/ldc_top/
	sed 's/\[get_ports clk\]/[get_ports scan_en]/' constraints/ldc_lane_shift.sdc > $(SCAN_VIEWS)/lane_clock.sdc
	{ cat constraints/ldc_top_shift.sdc; echo 'create_clock -name scan_clk_extra -period 20.0 [get_ports core_clk]'; } \
	    > $(SCAN_VIEWS)/top_clock.sdc
	( $(SCAN_LANE_SDC) LEVEL=ldc_lane BUILD_DIR=$(SCAN_VIEWS)/ldc_lane \
	    $(call layout,flow/ldc_lane/abstract.tcl,$(SCAN_VIEWS)/ldc_lane/abstract.log) ) \
	    || { echo "SCAN VIEWS: the lane's writer stopped FAIL"; exit 1; }
	$(if $(filter lane_description,$(SCAN_VIEWS_FAULT)),sed -i '$$d' $(SCAN_VIEWS)/ldc_lane/ldc_lane_scan.txt)
	( $(SCAN_TOP_SDC) BUILD=$(SCAN_VIEWS) LEVEL=ldc_top BUILD_DIR=$(SCAN_VIEWS)/ldc_top \
	    $(call layout,flow/ldc_top/views.tcl,$(SCAN_VIEWS)/ldc_top/views.log) ) \
	    || { echo "SCAN VIEWS: the top's writer stopped FAIL"; exit 1; }
	@echo "SCAN VIEWS: $$(tail -1 $(SCAN_VIEWS)/ldc_lane/abstract.log); $$(tail -1 $(SCAN_VIEWS)/ldc_top/views.log) PASS"

# FLAT TIMING AND CLOCK CHECK
# Both levels' routed netlists linked flat, every mode at the slow and the fast corner in
# a session of its own. The layouts are read where they stand and never rebuilt, so no
# rule here names them as a prerequisite. FLAT_PARASITICS=signoff times with the level
# sign-off runs' corner extractions in place of the layout's own.
HC := $(BUILD)/flat_timing
FLAT_MODES := func shift capture bist
FLAT_CORNERS := slow fast
FLAT_PARASITICS ?= layout
FLAT_TOP_DIR ?= $(TOP_DIR)
FLAT_LANE_DIR ?= $(LANE_DIR)
FLAT_TOP_KEY ?=
FLAT_LANE_KEY ?=
# A speed grade's constraints folder, whose mode files source the base ones
FLAT_SDC_DIR ?=
TOP_SIGNOFF_RUN ?= $(BUILD)/signoff/ldc_top
LANE_SIGNOFF_RUN ?= $(BUILD)/signoff/ldc_lane
FLAT_RUNS = $(HC)/$(FLAT_PARASITICS)
ifeq ($(FLAT_PARASITICS),signoff)
FLAT_SPEFS := FLAT_TOP_SPEF='$(TOP_SIGNOFF_RUN)/parasitics/{corner}.spef' \
    FLAT_LANE_SPEF='$(LANE_SIGNOFF_RUN)/parasitics/{corner}.spef' FLAT_SCALE_CAPACITANCE=0
else
FLAT_SPEFS := FLAT_TOP_SPEF=$(FLAT_TOP_DIR)/6_final.spef FLAT_LANE_SPEF=$(FLAT_LANE_DIR)/6_final.spef FLAT_SCALE_CAPACITANCE=1
endif
FLAT_INPUTS = FLAT_MACROS='$(LANE_SRAMS) RM_IHPSG13_2P_512x32_c2_bm_bist' \
    FLAT_TOP_NETLIST=$(FLAT_TOP_DIR)/6_final.v FLAT_LANE_NETLIST=$(FLAT_LANE_DIR)/6_final.v $(FLAT_SPEFS) \
    FLAT_SCAN=$(FLAT_TOP_DIR)/ldc_top_scan.txt$(if $(FLAT_SDC_DIR), FLAT_SDC_DIR=$(FLAT_SDC_DIR))

# $(call flat_sessions,RUNS,MODES,CORNERS,SETTINGS) runs one session per mode and corner.
# A session that stops leaves no end record, which the checks then report.
flat_sessions = for mode in $(2); do for corner in $(3); do \
    run=$(1)/$${mode}_$${corner}; rm -rf $$run; mkdir -p $$run; \
    env $(FLAT_INPUTS) $(4) LEVEL=ldc_top BUILD_DIR=$$run FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$$run \
        $(call timing_session,tests/flat_timing/flat_session.tcl,$$run/session.log) \
        || { echo "flat session $$mode $$corner stopped:"; grep -v STA-1212 $$run/session.log | tail -3; }; \
    done; done

FLAT_REPORT = $(PYTHON) tests/flat_timing/flat_report.py --parasitics $(FLAT_PARASITICS) \
    --top-signoff $(TOP_SIGNOFF_RUN) --lane-signoff $(LANE_SIGNOFF_RUN) \
    --top-def $(FLAT_TOP_DIR)/6_final.def --lane-def $(FLAT_LANE_DIR)/6_final.def $(if $(FLAT_TOP_KEY),--top-key $(FLAT_TOP_KEY))$(if $(FLAT_LANE_KEY), --lane-key $(FLAT_LANE_KEY))
CLOCK_CHECK = $(PYTHON) tests/flat_timing/clock_check.py --parasitics $(FLAT_PARASITICS) \
    --top-signoff $(TOP_SIGNOFF_RUN) --lane-signoff $(LANE_SIGNOFF_RUN) \
    --top-def $(FLAT_TOP_DIR)/6_final.def --lane-def $(FLAT_LANE_DIR)/6_final.def$(if $(FLAT_TOP_KEY), --top-key $(FLAT_TOP_KEY))$(if $(FLAT_LANE_KEY), --lane-key $(FLAT_LANE_KEY))

.PHONY: flat-sessions flat-timing clock-check clock-check-signoff flat-plant
flat-sessions:
	mkdir -p $(FLAT_RUNS)
	$(call flat_sessions,$(FLAT_RUNS),$(FLAT_MODES),$(FLAT_CORNERS),)

flat-timing: flat-sessions
	$(FLAT_REPORT) --runs $(FLAT_RUNS) $(FLAT_TIMING_ARGS)

clock-check: flat-sessions
	$(CLOCK_CHECK) --runs $(FLAT_RUNS) --modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)" $(CLOCK_CHECK_ARGS)

# The clock check again on the level sign-off runs' extractions, which take the kit's via
# resistance, at the typical corner too. It fails where those runs were made on other
# layouts.
CLOCK_SIGNOFF_CORNERS := slow typ fast
clock-check-signoff:
	$(MAKE) --no-print-directory clock-check FLAT_PARASITICS=signoff FLAT_CORNERS="$(CLOCK_SIGNOFF_CORNERS)"

# make flat-plant PLANT=NAME plants one bad input in copies under build/flat_timing/plant and runs
# the check that must catch it, so the target fails when the check works. The names are
# listed in tests/flat_timing/plant.py.
PLANT ?= stagger
flat-plant:
	rm -rf $(HC)/plant/$(PLANT) && mkdir -p $(HC)/plant/$(PLANT)
	$(PYTHON) tests/flat_timing/plant.py $(PLANT) $(HC)/plant/$(PLANT) prepare > $(HC)/plant/$(PLANT)/plant.env
	. $(HC)/plant/$(PLANT)/plant.env && echo "plant $(PLANT): $$about" && \
	$(call flat_sessions,$(HC)/plant/$(PLANT),$$modes,$$corners,$$settings) && \
	$(PYTHON) tests/flat_timing/plant.py $(PLANT) $(HC)/plant/$(PLANT) damage && \
	if [ $$check = timing ]; then \
	    $(FLAT_REPORT) --runs $(HC)/plant/$(PLANT) --modes "$$modes" --corners "$$corners" $$args; \
	else \
	    $(CLOCK_CHECK) --runs $(HC)/plant/$(PLANT) --modes "$$modes" --corners "$$corners" $$args; \
	fi

# LAYOUT CHECKS
# Floorplan figures of both final layouts, TopMetal2 spacing (TM2.bR, and half of it to
# the die edge), the supply taps and the stricter antenna deck on the top's GDS. They
# read the layouts where they stand and rebuild nothing. LAYOUT_FAULT=1 runs each on a
# copy with planted faults, which must fail.
LAYOUT_CHECKS := $(BUILD)/layout_checks
LAYOUT_TOP_DIR ?= $(TOP_DIR)
LAYOUT_LANE_DIR ?=
LAYOUT_TOP_LEFS ?= $(TOP_LEFS)
LAYOUT_FAULT ?=
TM2_SPACE ?= 5.0
layout_output = $(if $(LAYOUT_FAULT),--plant --out $(LAYOUT_CHECKS)/$(1)_planted,--out $(LAYOUT_CHECKS)/$(1))

.PHONY: layout-check tm2-spacing tap-check antenna-strict
layout-check:
	LANE_LEFS="$(LANE_LEFS)" TOP_LEFS="$(LAYOUT_TOP_LEFS)" tests/layout/layout_check.sh $(call layout_output,layout) --top-dir $(LAYOUT_TOP_DIR)$(if $(LAYOUT_LANE_DIR), --lane-dir $(LAYOUT_LANE_DIR))

tm2-spacing:
	tests/layout/tm2_spacing.sh $(call layout_output,tm2) --gds $(LAYOUT_TOP_DIR)/6_final.gds --space $(TM2_SPACE) --threads $(TOOL_THREADS)

# The taps that the top's grid step computes, against the sources of sign-off's drop
# analysis, which the top's configuration gives as literals.
TAP_CONFIG ?= signoff/ldc_top.toml
TAP_SOURCES ?= $(TOP_DIR)/power_sources.txt
tap-check:
	$(PYTHON) tests/layout/tap_check.py --config $(TAP_CONFIG) --sources $(TAP_SOURCES) \
	    $(if $(LAYOUT_FAULT),--plant)

# The deck takes about 14 minutes on the top and is stopped, and failed, after 90.
antenna-strict:
	tests/layout/antenna_strict.sh $(call layout_output,antenna) --gds $(LAYOUT_TOP_DIR)/6_final.gds --threads $(TOOL_THREADS) --time-limit 5400

# CELL BREAKDOWN
# Every instance of both levels at each stage, from the synthesized netlist to the final
# database, sorted into classes by the names that the flow gives what it inserts and by
# master. The layouts are read where they stand and never rebuilt. CELLS_BEFORE names the
# lists of an earlier run, whose final stages are then compared with these.
CELLS_DIR ?= $(BUILD)/cells
CELLS_BEFORE ?=
CELL_STAGES := synth 2_floorplan 4_place 5_cts 5_1_grt 5_2_route 6_final
CELL_STAGES_ldc_lane := $(CELL_STAGES)
CELL_STAGES_ldc_top := $(CELL_STAGES) 5_3_eco

.PHONY: cell-breakdown
cell-breakdown:
	rm -rf $(CELLS_DIR) && mkdir -p $(CELLS_DIR)
	$(foreach level,ldc_lane ldc_top,$(foreach stage,$(CELL_STAGES_$(level)), \
	    LEVEL=$(level) BUILD_DIR=$(BUILD)/$(level) CELLS_STAGE=$(stage) CELLS_OUT=$(CELLS_DIR)/$(level)_$(stage).tsv \
	    $(call layout,tests/cells/instances.tcl,$(CELLS_DIR)/$(level)_$(stage).log);))
	$(PYTHON) tests/cells/cell_breakdown.py --dumps $(CELLS_DIR) --eco-levels ldc_top --rst $(CELLS_DIR)/cell_breakdown.rst \
	    $(if $(CELLS_BEFORE),--before $(CELLS_BEFORE))

# Passes only when the breakdown fails on a final layout given one instance in no class.
.PHONY: cell-breakdown-planted
cell-breakdown-planted:
	if $(PYTHON) tests/cells/cell_breakdown.py --dumps $(CELLS_DIR) --eco-levels ldc_top --plant; then \
	    echo "cell-breakdown-planted: a planted instance was classified FAIL"; exit 1; fi
	@echo "cell-breakdown-planted: the breakdown failed on the planted instance PASS"

# POWER CHECKS
# Idle against full-load power, gated flops, hold-buffer area and the IR drop of shift
# and of full load. They read the final layouts and sign-off's reports, which they never
# rebuild, and keep what they make in build/power.
POWER_DIR ?= $(BUILD)/power
POWER_TOP_DIR ?= $(TOP_DIR)
POWER_LANE_DIR ?= $(LANE_DIR)
POWER_CONFIG ?= signoff/ldc_top.toml
POWER_BENCH ?= tb/ldc_tb.sv
# Stage logs of the layout that the top's DEF was edited from, which count its hold buffers
POWER_TOP_LOGS ?=
POWER_LANE_SIGNOFF ?= $(BUILD)/signoff/ldc_lane
POWER_TOP_SIGNOFF ?= $(BUILD)/signoff/ldc_top
POWER_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(foreach sram,$(LANE_SRAMS) RM_IHPSG13_2P_512x32_c2_bm_bist,$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) \
    $(POWER_LANE_DIR)/ldc_lane_typ.lib
POWER_LEFS := $(TECH_LEF) $(CELL_LEF) $(foreach sram,$(LANE_SRAMS) RM_IHPSG13_2P_512x32_c2_bm_bist,$(SRAM_DIR)/lef/$(sram).lef) \
    $(POWER_LANE_DIR)/ldc_lane.lef
POWER_LAYOUT_FILES := $(foreach suffix,def spef,$(POWER_LANE_DIR)/6_final.$(suffix)) $(POWER_LANE_DIR)/ldc_lane.v \
    $(foreach suffix,def spef,$(POWER_TOP_DIR)/6_final.$(suffix)) $(POWER_TOP_DIR)/ldc_top.v \
    $(POWER_LANE_DIR)/ldc_lane.lef $(POWER_LANE_DIR)/ldc_lane_typ.lib
POWER_SESSION = env PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) $(OPENROAD) -threads $(TOOL_THREADS) -exit tests/power/power.tcl

.PHONY: power-checks power-checks-bad power-idle gated-flops hold-buffers shift-ir func-ir power-force

# The layout files are copied into build/power/layout whenever one of them changes, and
# every run reads the copies, so that a rebuild in mid-run can't mix two layouts. They are
# not prerequisites, because make would then rebuild them.
POWER_LAYOUT := $(POWER_DIR)/layout
$(POWER_DIR)/layout.stamp: power-force
	mkdir -p $(@D)
	ls -lL --time-style=+%s $(POWER_LAYOUT_FILES) > $@.new 2>&1 || true
	if ! cmp -s $@.new $@; then \
	    rm -rf $(POWER_LAYOUT) && mkdir -p $(POWER_LAYOUT)/ldc_lane $(POWER_LAYOUT)/ldc_top && \
	    cp $(filter $(POWER_LANE_DIR)/%,$(POWER_LAYOUT_FILES)) $(POWER_LAYOUT)/ldc_lane/ && \
	    cp $(filter $(POWER_TOP_DIR)/%,$(POWER_LAYOUT_FILES)) $(POWER_LAYOUT)/ldc_top/ && \
	    ls -lL --time-style=+%s $(POWER_LAYOUT_FILES) | cmp -s - $@.new && mv $@.new $@ \
	    || { echo "power checks: a layout file is missing or changed while it was copied"; rm -f $@; exit 1; }; \
	fi
	rm -f $@.new

# WORKLOAD ACTIVITY
# The testbench's workload on the final netlists of the top and the lanes, with every
# net of both levels dumped. The idle and whole-run windows are cut from it, and its
# full-load window, which starts while the banks still fill, is kept as transient.
# NETLIST_PERIOD is core_clk's period in every bench on the final netlists, the BIST
# bench's too.
NETLIST_PERIOD ?= 8.47
$(POWER_DIR)/activity/workload.done: $(POWER_DIR)/layout.stamp tests/power/activity_dump.sv tests/power/vcd_activity.py $(POWER_BENCH)
	mkdir -p $(POWER_DIR)/workload $(@D)
	printf '%s\n' -f tb/kit_models.f $(POWER_LAYOUT)/ldc_lane/ldc_lane.v $(POWER_LAYOUT)/ldc_top/ldc_top.v $(POWER_BENCH) tests/power/activity_dump.sv \
	    > $(POWER_DIR)/workload/files.f
	$(call netlist_simulate,$(POWER_DIR)/workload/files.f,ldc_tb activity_dump,+test=workload +period_ns=$(NETLIST_PERIOD) \
	    +vcd=$(POWER_DIR)/workload/workload.vcd) > $(POWER_DIR)/workload/bench.log 2>&1 \
	    || { tail -20 $(POWER_DIR)/workload/bench.log; exit 1; }
	$(PYTHON) tests/power/vcd_activity.py $(POWER_DIR)/workload/workload.vcd --bench-log $(POWER_DIR)/workload/bench.log \
	    --bench-window transient=fullload --bench-window idle=idle --bench-window whole=whole \
	    --scope top=ldc_tb.dut $(foreach lane,0 1 2 3,--scope lane$(lane)=ldc_tb.dut.u_lane$(lane)) --out $(@D)
	rm -f $(POWER_DIR)/workload/workload.vcd
	touch $@

# FULL-LOAD ACTIVITY
# Random full-range samples on every input and the output always ready. The window is
# whole frames of input 0 after the warm-up, by which the banks have filled and every
# frame takes the same time, which the bench checks.
FULLLOAD_WARMUP_FRAMES := 6
FULLLOAD_WINDOW_FRAMES := 4
FULLLOAD_BENCH = printf '%s\n' -f tb/kit_models.f $(POWER_LAYOUT)/ldc_lane/ldc_lane.v $(POWER_LAYOUT)/ldc_top/ldc_top.v \
    tests/power/fullload_bench.sv > $(1)/files.f && \
    $(call netlist_simulate,$(1)/files.f,fullload_bench,+period_ns=$(NETLIST_PERIOD) $(2)) > $(1)/bench.log 2>&1

$(POWER_DIR)/activity/fullload.done: $(POWER_DIR)/layout.stamp tests/power/fullload_bench.sv tests/power/vcd_activity.py
	mkdir -p $(POWER_DIR)/fullload $(@D)
	$(call FULLLOAD_BENCH,$(POWER_DIR)/fullload,+warmup_frames=$(FULLLOAD_WARMUP_FRAMES) \
	    +window_frames=$(FULLLOAD_WINDOW_FRAMES) +vcd=$(POWER_DIR)/fullload/fullload.vcd) \
	    || { tail -20 $(POWER_DIR)/fullload/bench.log; exit 1; }
	grep '^FIGURE' $(POWER_DIR)/fullload/bench.log
	$(PYTHON) tests/power/vcd_activity.py $(POWER_DIR)/fullload/fullload.vcd --bench-log $(POWER_DIR)/fullload/bench.log \
	    --bench-window fullload=fullload \
	    --scope top=fullload_bench.dut $(foreach lane,0 1 2 3,--scope lane$(lane)=fullload_bench.dut.u_lane$(lane)) --out $(@D)
	rm -f $(POWER_DIR)/fullload/fullload.vcd
	touch $@

# SHIFT ACTIVITY
# 600 shift cycles fill every chain with random data, and the next 500 are the window.
$(POWER_DIR)/activity/shift.done: $(POWER_DIR)/layout.stamp tests/power/shift_bench.sv tests/power/vcd_activity.py
	mkdir -p $(POWER_DIR)/shift $(@D)
	printf '%s\n' -f tb/kit_models.f $(POWER_LAYOUT)/ldc_lane/ldc_lane.v $(POWER_LAYOUT)/ldc_top/ldc_top.v tests/power/shift_bench.sv \
	    > $(POWER_DIR)/shift/files.f
	$(call netlist_simulate,$(POWER_DIR)/shift/files.f,shift_bench,+fill_cycles=600 +window_cycles=500 \
	    +vcd=$(POWER_DIR)/shift/shift.vcd) > $(POWER_DIR)/shift/shift.log 2>&1 \
	    || { tail -20 $(POWER_DIR)/shift/shift.log; exit 1; }
	grep -q 'SHIFT PASS' $(POWER_DIR)/shift/shift.log
	$(PYTHON) tests/power/vcd_activity.py $(POWER_DIR)/shift/shift.vcd \
	    --window shift=$$(sed -n 's/^SHIFT window_start_ns //p' $(POWER_DIR)/shift/shift.log):$$(sed -n 's/^SHIFT window_end_ns //p' $(POWER_DIR)/shift/shift.log) \
	    --scope top=shift_bench.dut $(foreach lane,0 1 2 3,--scope lane$(lane)=shift_bench.dut.u_lane$(lane)) --out $(@D)
	rm -f $(POWER_DIR)/shift/shift.vcd
	touch $@

# POWER AND GRID
# One session per level at the typical corner. The lane's grid is solved at its
# busiest lane's shift power, the top's with the lanes drawing their own.
POWER_WINDOWS := fullload transient idle whole shift
# Period and edges of core_clk, which the lane's clk shares
POWER_CORE_CLOCK ?= 8.47 0/4.235
$(POWER_DIR)/power/ldc_lane.tsv: $(POWER_DIR)/activity/workload.done $(POWER_DIR)/activity/fullload.done \
    $(POWER_DIR)/activity/shift.done tests/power/power.tcl
	POWER_LEVEL=ldc_lane POWER_LAYOUT=$(POWER_LAYOUT)/ldc_lane POWER_OUT=$(@D) POWER_ACTIVITY=$(POWER_DIR)/activity \
	    POWER_SRAMS="$(LANE_SRAMS)" POWER_CLOCKS="clk $(POWER_CORE_CLOCK)" \
	    POWER_RUNS="$(foreach window,$(POWER_WINDOWS),$(foreach lane,0 1 2 3,$(window)_lane$(lane)))" \
	    POWER_GRID="$(foreach lane,0 1 2 3,shift_lane$(lane))" \
	    $(POWER_SESSION) > $(POWER_DIR)/power_lane.log 2>&1 || { tail -20 $(POWER_DIR)/power_lane.log; exit 1; }

$(POWER_DIR)/power/ldc_top.tsv: $(POWER_DIR)/power/ldc_lane.tsv $(POWER_CONFIG) tests/power/grid_inputs.py
	$(PYTHON) tests/power/grid_inputs.py --config $(POWER_CONFIG) --lane-power $< \
	    --sources $(POWER_DIR)/power/sources.txt --blocks $(POWER_DIR)/power/lanes.txt
	POWER_LEVEL=ldc_top POWER_LAYOUT=$(POWER_LAYOUT)/ldc_top POWER_OUT=$(@D) POWER_ACTIVITY=$(POWER_DIR)/activity \
	    POWER_SRAMS=RM_IHPSG13_2P_512x32_c2_bm_bist POWER_BLOCKS=$(POWER_LAYOUT)/ldc_lane/ldc_lane.lef=$(POWER_LAYOUT)/ldc_lane/ldc_lane_typ.lib \
	    POWER_CLOCKS="core_clk $(POWER_CORE_CLOCK) ring_clk 40 0/20 scan_clk_top 20 0/10 scan_clk_lane0 20 4/14 \
	    scan_clk_lane1 20 8/18 scan_clk_lane2 20 12/22 scan_clk_lane3 20 16/26" \
	    POWER_RUNS="$(foreach window,$(POWER_WINDOWS),$(window)_top)" POWER_GRID=shift_top \
	    POWER_SOURCES=$(POWER_DIR)/power/sources.txt POWER_BLOCK_POWER=$(POWER_DIR)/power/lanes.txt \
	    $(POWER_SESSION) > $(POWER_DIR)/power_top.log 2>&1 || { tail -20 $(POWER_DIR)/power_top.log; exit 1; }

# CHECKS
# BAD=1 runs each check on a copy that it plants with a fault under build/power/bad, where
# it must fail. BAD=over gives shift-ir and func-ir copies whose currents are three times
# the measured ones, so that they fail on the drop itself.
POWER_BAD = $(if $(filter over,$(BAD)),--over $(POWER_DIR)/bad/$(1)_over,$(if $(BAD),--bad $(POWER_DIR)/bad/$(1)))
FULLLOAD_LOG := $(POWER_DIR)/fullload/bench.log

power-idle: $(POWER_DIR)/power/ldc_top.tsv
	$(PYTHON) tests/power/power_idle.py --power $(POWER_DIR)/power --activity $(POWER_DIR)/activity \
	    --fullload-log $(FULLLOAD_LOG) $(call POWER_BAD,idle)

gated-flops:
	$(PYTHON) tests/power/gated_flops.py --lane $(POWER_LANE_DIR)/ldc_lane.v --top $(POWER_TOP_DIR)/ldc_top.v \
	    $(addprefix --lib ,$(POWER_LIBS)) $(call POWER_BAD,gated)

hold-buffers:
	$(PYTHON) tests/power/hold_buffers.py --level lane=$(POWER_LANE_DIR)/6_final.def --level top=$(POWER_TOP_DIR)/6_final.def \
	    $(addprefix --logs top=,$(POWER_TOP_LOGS)) $(addprefix --lef ,$(POWER_LEFS)) $(call POWER_BAD,hold)

shift-ir: $(POWER_DIR)/power/ldc_top.tsv
	$(PYTHON) tests/power/shift_ir.py --power $(POWER_DIR)/power --activity $(POWER_DIR)/activity $(call POWER_BAD,shift)

func-ir: $(POWER_DIR)/power/ldc_top.tsv
	$(PYTHON) tests/power/func_ir.py --lane-signoff $(POWER_LANE_SIGNOFF) --top-signoff $(POWER_TOP_SIGNOFF) \
	    --lane-def $(POWER_LAYOUT)/ldc_lane/6_final.def --top-def $(POWER_LAYOUT)/ldc_top/6_final.def --power $(POWER_DIR)/power \
	    --fullload-log $(FULLLOAD_LOG) $(call POWER_BAD,func)

power-checks: power-idle gated-flops hold-buffers shift-ir func-ir

# Passes only when every check fails on its planted copy, the two IR checks also on their
# over-limit copies with a rail's verdict, and the full-load bench on a window of the first
# three frames, while the banks still fill.
power-checks-bad: $(POWER_DIR)/power/ldc_top.tsv
	for check in power-idle gated-flops hold-buffers shift-ir func-ir; do \
	    if $(MAKE) --no-print-directory $$check BAD=1; then echo "$$check passed a planted fault FAIL"; exit 1; fi; \
	done
	for check in shift-ir func-ir; do \
	    $(MAKE) --no-print-directory $$check BAD=over > $(POWER_DIR)/bad/$$check.over.log 2>&1; status=$$?; \
	    cat $(POWER_DIR)/bad/$$check.over.log; \
	    if [ $$status -eq 0 ] || grep -q ': cannot ' $(POWER_DIR)/bad/$$check.over.log \
	        || ! grep -Eq '^(shift|func)_ir: V(DD|SS)[ :].*%.*FAIL$$' $(POWER_DIR)/bad/$$check.over.log; then \
	        echo "$$check did not fail on an over-limit drop FAIL"; exit 1; fi; \
	done
	mkdir -p $(POWER_DIR)/bad/fullload
	if $(call FULLLOAD_BENCH,$(POWER_DIR)/bad/fullload,+warmup_frames=1 +window_frames=3); then \
	    echo "the full-load bench took a filling window as steady FAIL"; exit 1; fi
	grep '^ERROR\|^FIGURE fullload_\(cycles\|frames\|frame_spread\)\|^BENCH' $(POWER_DIR)/bad/fullload/bench.log
	grep -q '^BENCH FAIL' $(POWER_DIR)/bad/fullload/bench.log
	@echo "power-checks-bad: every check failed on its planted copy PASS"

# BIST ON THE FINAL NETLIST
# The March BIST of all 20 macros on the routed netlists of the top and the lanes, with
# the kit's SRAM models, read where they stand. Each run of BIST_FAULTS holds bit 3 of one
# macro's B_DOUT at 1 and must end with exactly that macro failed. bist-netlist-bad breaks
# macro 7 but expects none to fail, so the bench must fail.
BIST_DIR ?= $(BUILD)/bist_netlist
BIST_TOP_NETLIST ?= $(TOP_DIR)/ldc_top.v
BIST_LANE_NETLIST ?= $(LANE_DIR)/ldc_lane.v
BIST_FAULTS := 7 17

# $(call bist_run,NAME,PLUSARGS)
bist_run = mkdir -p $(BIST_DIR)/$(1) && \
    printf '%s\n' -f tb/kit_models.f $(BIST_LANE_NETLIST) $(BIST_TOP_NETLIST) tests/bist_netlist/bist_bench.sv \
        > $(BIST_DIR)/$(1)/files.f && \
    $(call netlist_simulate,$(BIST_DIR)/$(1)/files.f,bist_bench,+period_ns=$(NETLIST_PERIOD) $(2)) > $(BIST_DIR)/$(1)/bist.log 2>&1

.PHONY: bist-netlist bist-netlist-bad
bist-netlist:
	$(call bist_run,pass,) || { tail -30 $(BIST_DIR)/pass/bist.log; exit 1; }
	grep '^BIST' $(BIST_DIR)/pass/bist.log
	$(foreach macro,$(BIST_FAULTS),$(call bist_run,stuck_$(macro),+stuck_macro=$(macro)) \
	    || { tail -30 $(BIST_DIR)/stuck_$(macro)/bist.log; exit 1; }; \
	    grep '^bist_bench\|^BIST duration\|^BIST_STATUS\|FAIL$$\|^BIST BENCH' $(BIST_DIR)/stuck_$(macro)/bist.log;)

bist-netlist-bad:
	if $(call bist_run,bad,+stuck_macro=7 +expect_macro=-1); then \
	    echo "bist-netlist-bad: the bench passed a broken macro FAIL"; exit 1; fi
	grep '^bist_bench\|FAIL$$\|^ERROR\|^BIST BENCH' $(BIST_DIR)/bad/bist.log
	grep -q '^BIST BENCH FAIL' $(BIST_DIR)/bad/bist.log
	@echo "bist-netlist-bad: the bench failed on a macro it did not expect to fail PASS"

# ECO
# A functional change brought into release 1.0's routed top. The patches in eco/ are
# applied with patch -p1 to a copy of the sources under build/eco/src, which the change's
# synthesis, equivalence check and sign-off read. ECO_PATCHES may name other patches for
# a trial run, and ECO_NAME and ECO_SRC other folders for it, which sign-off does not
# read. eco/README.rst describes the stages.
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_NAME ?= ldc_top_eco
ECO_TREE := rtl tb model doc tests/cases design.json designs
ECO_TREE_FILES := $(shell git ls-files $(ECO_TREE) 2>/dev/null)
ECO_SRC ?= $(BUILD)/eco/src
ECO_DIR := $(BUILD)/$(ECO_NAME)
ECO_LAYOUT = LEVEL=ldc_top BUILD_DIR=$(ECO_DIR) ECO_BASE=$(TOP_DIR) $(call layout,$(1),$(2))

# The list of patches is kept like a content stamp, so that naming others redoes the copy.
$(ECO_SRC).patches: FORCE
	+@mkdir -p $(@D); echo "$(ECO_PATCHES)" | cmp -s - $@ || echo "$(ECO_PATCHES)" > $@

$(ECO_SRC).applied: $(ECO_SRC).patches $(call content,$(ECO_TREE_FILES) $(ECO_PATCHES))
	$(if $(ECO_PATCHES),,$(error ECO: no patch in eco/ and none named by ECO_PATCHES))
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	git ls-files -z $(ECO_TREE) | xargs -0 cp --parents -t $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	    echo "ECO: applying $$patch"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $$(realpath $$patch) \
	        || { echo "ECO: $$patch does not apply"; exit 1; }; \
	done
	cd $(ECO_SRC) && stray=$$(find . -type f | sed 's|^\./||' | grep -vE '^(rtl|tb|model|doc|tests/cases|designs)/|^design\.json$$'); \
	    [ -z "$$stray" ] || { echo "ECO: the patches reach files that the ECO does not read: $$stray"; exit 1; }
	cd $(ECO_SRC) && find . -type f | sed 's|^\./||' | sort | while read -r file; do \
	    cmp -s $$file $(CURDIR)/$$file || echo "$$file"; done > $(abspath $@).new; \
	    [ -s $(abspath $@).new ] || { echo "ECO: the patches change no file"; exit 1; }
	sed 's/^/ECO: changed /' $@.new
	mv $@.new $@

# SYNTHESIS
# The top's own synthesis script on the patched RTL.
# The script rewrites none of its files whose text stays, so synthesis follows the RTL's
# content (rtl.sum) and not the copy's date.
$(ECO_DIR)/design.json $(ECO_DIR)/synth/rtl.f $(ECO_DIR)/synth/rtl.sum &: $(ECO_SRC).applied $(call content,flow/ldc_top_eco/patched_design.py)
	$(PYTHON) flow/ldc_top_eco/patched_design.py --src $(ECO_SRC) --out $(ECO_DIR)/design.json --rtl-list $(ECO_DIR)/synth/rtl.f \
	    --rtl-sum $(ECO_DIR)/synth/rtl.sum

$(ECO_DIR)/synth/ldc_top.v: $(ECO_DIR)/synth/rtl.f $(ECO_DIR)/synth/rtl.sum $(call content,$(wildcard constraints/ldc_top*.sdc) tools/synth_ldc_top.tcl)
	$(call synthesize,ldc_top,$(@D),$(@D)/rtl.f) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }

.PHONY: eco-synth
eco-synth: $(ECO_DIR)/synth/ldc_top.v

# CONES
# The registers and pins whose fan-in function differs from release 1.0's synthesis, the
# gates that the patch adds to reach them, and the sign-off bounds that follow.
ECO_LIBS := $(SLOW_LIB) $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib $(LANE_DIR)/ldc_lane_slow.lib
ECO_CONES := $(ECO_DIR)/cones.tcl $(ECO_DIR)/cones.txt $(ECO_DIR)/bounds.json

$(ECO_CONES) &: $(ECO_DIR)/synth/ldc_top.v $(TOP_DIR)/synth/ldc_top.v $(call content,flow/ldc_top_eco/cones.py tools/tools.mk)
	$(PYTHON) flow/ldc_top_eco/cones.py --base $(TOP_DIR)/synth/ldc_top.v --patched $(ECO_DIR)/synth/ldc_top.v \
	    $(addprefix --lib ,$(ECO_LIBS)) --solver "$(sat_solver)" --threads $(TOOL_THREADS) --out $(ECO_DIR)

.PHONY: eco-cones
eco-cones: $(ECO_CONES)

# LAYOUT
# The cones go into a copy of release 1.0's routed top, whose own files stay as they are.
# The edit stage places the new cells and routes them globally, saving the database
# after each step, and the route stage routes them in detail, fills and extracts.
ECO_SCRIPTS := flow/ldc_top_eco/procs.tcl flow/ldc_top/setup.tcl $(FLOW_COMMON)
ECO_EDIT := $(foreach stage,6_1_eco_place 6_2_eco_grt,$(ECO_DIR)/$(stage).odb)

$(ECO_EDIT) &: $(TOP_FINAL) $(ECO_CONES) $(call content,flow/ldc_top_eco/edit.tcl $(ECO_SCRIPTS))
	$(call ECO_LAYOUT,flow/ldc_top_eco/edit.tcl,$(ECO_DIR)/6_1_eco.log)

.PHONY: eco-edit
eco-edit: $(ECO_EDIT)

ECO_FINAL := $(foreach suffix,odb def v sdc spef,$(ECO_DIR)/6_final.$(suffix))
$(ECO_FINAL) &: $(ECO_DIR)/6_2_eco_grt.odb $(call content,flow/ldc_top_eco/route.tcl $(ECO_SCRIPTS))
	$(call ECO_LAYOUT,flow/ldc_top_eco/route.tcl,$(ECO_DIR)/6_3_eco.log)

.PHONY: eco-route
eco-route: $(ECO_FINAL)

# TIMING
# Release 1.0's routed top and the ECO's, each on its own extraction, in the modes and
# corners that the top's repair ECO closes.
ECO_TIMING = ECO_TIMING_DB=$(1) ECO_TIMING_OUT=$(2) $(call ECO_LAYOUT,flow/ldc_top_eco/timing.tcl,$(basename $(2)).log)

$(ECO_DIR)/reports/timing_base.rpt: $(TOP_FINAL) $(call content,flow/ldc_top_eco/timing.tcl)
	mkdir -p $(@D)
	$(call ECO_TIMING,$(TOP_DIR)/6_final.odb,$@)

$(ECO_DIR)/reports/timing_eco.rpt: $(ECO_FINAL) $(call content,flow/ldc_top_eco/timing.tcl)
	$(call ECO_TIMING,$(ECO_DIR)/6_final.odb,$@)

.PHONY: eco-timing
eco-timing: $(ECO_DIR)/reports/timing_base.rpt $(ECO_DIR)/reports/timing_eco.rpt
	grep -h '^scene\|^limits\|^#' $^

# VIEWS AND GDS
# The netlist and the traced scan chains, checked against the stitched ones, and the GDS
# merged as the top's own.
ECO_VIEWS := $(ECO_DIR)/ldc_top.v $(ECO_DIR)/ldc_top_scan.txt
$(ECO_VIEWS) &: $(ECO_FINAL) $(call content,flow/ldc_top/views.tcl)
	$(call ECO_LAYOUT,flow/ldc_top/views.tcl,$(ECO_DIR)/views.log)

$(ECO_DIR)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt $(LANE_DIR)/ldc_lane.lef
	mkdir -p $(@D)
	$(call klayout_tech,$(ECO_NAME),$(TOP_LEFS))

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.def $(ECO_DIR)/klayout.lyt $(LANE_DIR)/6_final.gds
	$(call stream_gds,ldc_top,$(ECO_NAME),$(TOP_CELL_GDS))

.PHONY: eco
eco: $(ECO_DIR)/6_final.gds $(ECO_VIEWS) $(ECO_DIR)/design.json

# EQUIVALENCE
# The routed netlist against the patched RTL, with the lanes and macros as boxes, every
# clock listed and scan_en held low.
ECO_EQUIV = $(REAL_BUILD)/$(ECO_NAME)/equiv
ECO_EQUIV_LIBS = $(filter-out $(LANE_DIR)/%,$(ECO_LIBS)) $(REAL_BUILD)/ldc_lane/ldc_lane_slow.lib
ECO_CLOCKS := core_clk ring_clk scan_clk_top scan_clk_lane0 scan_clk_lane1 scan_clk_lane2 scan_clk_lane3

.PHONY: eco-equiv
eco-equiv: $(ECO_DIR)/equiv/passed
$(ECO_DIR)/equiv/passed: $(ECO_FINAL) $(ECO_DIR)/synth/ldc_top.v $(call content,flow/ldc_top_eco/equiv_netlist.tcl tools/tools.mk)
	rm -rf $(ECO_EQUIV) && mkdir -p $(ECO_EQUIV)/in
	cp -r $(ECO_DIR)/synth/hints $(ECO_EQUIV)/in/hints
	$(call reference_boxed,ldc_top,$(ECO_DIR)/synth/rtl.f,$(ECO_EQUIV)/in/ref.v,$(ECO_LIBS),ldc_lane) > $(ECO_EQUIV)/ref.log 2>&1 \
	    || { tail -20 $(ECO_EQUIV)/ref.log; exit 1; }
	EQUIV_NETLIST=$(ECO_EQUIV)/in/netlist.v $(call ECO_LAYOUT,flow/ldc_top_eco/equiv_netlist.tcl,$(ECO_EQUIV)/netlist.log)
	$(call equiv_job_clocks,ldc_top,$(ECO_CLOCKS),$(ECO_EQUIV_LIBS)) > $(ECO_EQUIV)/job.yaml
	$(call prove,$(ECO_EQUIV)) > $(ECO_EQUIV)/equiv.log 2>&1 || { tail -20 $(ECO_EQUIV)/equiv.log; exit 1; }
	tail -1 $(ECO_EQUIV)/equiv.log
	touch $@

# SIGN-OFF
# The ECO's own configuration includes the bounds and the removed cells of this patch,
# written here. ECO_SIGNOFF_ARGS can add --only and the like.
ECO_SIGNOFF_ARGS ?=
$(ECO_DIR)/signoff_eco.toml: $(ECO_DIR)/bounds.json $(ECO_DIR)/6_2_eco_grt.odb $(call content,flow/ldc_top_eco/signoff_bounds.py)
	$(PYTHON) flow/ldc_top_eco/signoff_bounds.py --bounds $(ECO_DIR)/bounds.json --removed $(ECO_DIR)/eco_removed.txt --out $@

.PHONY: eco-signoff
eco-signoff: eco $(ECO_DIR)/signoff_eco.toml
	$(SIGNOFF) run $(SIGNOFF_CORES) $(ECO_SIGNOFF_ARGS) signoff/ldc_top_eco.toml --out $(CHECKS)/ldc_top_eco

# Sign-off's own draw of the edited logic holds no mutant of the new records, so the
# mutants check of the ECO's configuration runs again on the draws of other seeds, each
# into a folder of its own. Each must meet the bars; which mutants fall in the new logic
# is read from their mutants.csv.
ECO_REVIEW_SEEDS := 1 2
.PHONY: eco-mutants-review
eco-mutants-review: eco $(ECO_DIR)/signoff_eco.toml
	$(foreach seed,$(ECO_REVIEW_SEEDS), \
	    $(SIGNOFF) run $(SIGNOFF_CORES) signoff/ldc_top_eco.toml --only mutants --seed $(seed) \
	        --out $(CHECKS)/ldc_top_eco_seed$(seed) &&) true

# Passes only when the proof fails on a copy of the netlist with one copied gate
# swapped for another function of the same pins.
.PHONY: eco-equiv-planted
eco-equiv-planted: $(ECO_DIR)/equiv/passed
	rm -rf $(ECO_EQUIV)_planted && mkdir -p $(ECO_EQUIV)_planted/in
	cp -r $(ECO_EQUIV)/in/hints $(ECO_EQUIV)/in/ref.v $(ECO_EQUIV)/in/ref.v.boxes $(ECO_EQUIV)_planted/in/
	$(PYTHON) tests/eco/plant_netlist.py $(ECO_EQUIV)/in/netlist.v $(ECO_EQUIV)_planted/in/netlist.v
	cp $(ECO_EQUIV)/job.yaml $(ECO_EQUIV)_planted/job.yaml
	if ! $(call disprove,$(ECO_EQUIV)_planted) > $(ECO_EQUIV)_planted/equiv.log 2>&1; then \
	    tail -1 $(ECO_EQUIV)_planted/equiv.log; echo "eco-equiv-planted: the proof found no difference FAIL"; exit 1; fi
	tail -1 $(ECO_EQUIV)_planted/equiv.log
	@echo "eco-equiv-planted: the proof failed on the planted gate PASS"

# SCAN
# The top's scan shift and capture benches on the ECO's netlist and traced chains, with
# the lane's own views, in folders of the ECO.
ECO_SCAN_VIEWS := $(ECO_DIR)/scan_views
.PHONY: eco-scan eco-scan-views
eco-scan-views: $(ECO_VIEWS)
	rm -rf $(ECO_SCAN_VIEWS) && mkdir -p $(ECO_SCAN_VIEWS)/ldc_top $(ECO_SCAN_VIEWS)/ldc_lane
	cp $(ECO_VIEWS) $(ECO_SCAN_VIEWS)/ldc_top/
	cp $(LANE_DIR)/ldc_lane.v $(LANE_DIR)/ldc_lane_scan.txt $(ECO_SCAN_VIEWS)/ldc_lane/

eco-scan: eco-scan-views
	$(MAKE) --no-print-directory scan-shift-top scan-capture-top SCAN_VIEW_DIR=$(ECO_SCAN_VIEWS) \
	    SCAN_SHIFT_DIR=$(ECO_DIR)/scan_shift SCAN_CAPTURE_DIR=$(ECO_DIR)/scan_capture

# HAND-OFF VIEWS
# The ECO's top views are written from its database by the top's own view scripts. The
# lane's views are the base's.
ECO_TIMING_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(ECO_DIR)/ldc_top_$(corner).lib)
ECO_TEST_VIEWS := $(foreach mode,$(TEST_MODES),$(foreach corner,$(VIEW_CORNERS),$(ECO_DIR)/ldc_top_$(mode)_$(corner).lib))
ECO_MODE_SDC := $(foreach mode,$(VIEW_MODES),$(ECO_DIR)/ldc_top_$(mode).sdc)
ECO_CORNER_SPEF := $(foreach corner,$(VIEW_CORNERS),$(ECO_DIR)/spef/ldc_top_$(corner).spef)
ECO_HANDOFF_VIEWS := $(ECO_VIEWS) $(ECO_DIR)/6_final.gds $(ECO_DIR)/ldc_top.lef $(ECO_TIMING_VIEWS) $(ECO_TEST_VIEWS) \
    $(ECO_MODE_SDC) $(ECO_CORNER_SPEF)

$(ECO_DIR)/ldc_top.lef: $(ECO_FINAL) $(call content,flow/ldc_top/abstract.tcl)
	$(call ECO_LAYOUT,flow/ldc_top/abstract.tcl,$(ECO_DIR)/abstract.log)

$(ECO_TIMING_VIEWS) &: $(ECO_FINAL) $(LANE_TIMING_VIEWS) $(call content,flow/ldc_top/timing_views.tcl)
	for corner in $(VIEW_CORNERS); do \
	    CORNER=$$corner $(call ECO_LAYOUT,flow/ldc_top/timing_views.tcl,$(ECO_DIR)/timing_views_$$corner.log); \
	done

$(ECO_TEST_VIEWS): $(ECO_DIR)/ldc_top_%.lib: $(ECO_FINAL) $(LANE_DIR)/ldc_lane_%.lib \
    $(call content,flow/test_views.tcl $(foreach mode,$(TEST_MODES),constraints/ldc_top_$(mode).sdc) constraints/ldc_top.sdc)
	$(call test_view_of,$*) $(call ECO_LAYOUT,flow/test_views.tcl,$(ECO_DIR)/test_views_$*.log)

$(ECO_MODE_SDC): $(ECO_DIR)/ldc_top_%.sdc: $(ECO_FINAL) $(LANE_TIMING_VIEWS) $(call content,flow/mode_sdc.tcl constraints/ldc_top_%.sdc \
    constraints/ldc_top.sdc constraints/ldc_top_func.sdc constraints/ldc_top_crossings.sdc)
	MODE=$* $(call ECO_LAYOUT,flow/mode_sdc.tcl,$(ECO_DIR)/sdc_$*.log)

$(ECO_CORNER_SPEF) &: $(ECO_FINAL) $(call content,flow/corner_spef.tcl flow/common.tcl)
	LEVEL=ldc_top BUILD_DIR=$(ECO_DIR) tclsh flow/corner_spef.tcl $(ECO_DIR)/spef/ldc_top.spef

# HAND-OFF OF THE ECO
# The same gathering and read-back as the base's, into a folder of the release.
ECO_RELEASE := 1.1
ECO_HANDOFF := $(BUILD)/handoff_$(ECO_RELEASE)
ECO_CHECKS := $(ECO_DIR)/checks

.PHONY: handoff-eco handoff-check-eco eco.views
eco.views: $(ECO_HANDOFF_VIEWS)

handoff-eco: lane $(ECO_HANDOFF_VIEWS)
	$(PYTHON) flow/handoff.py --build $(BUILD) --top $(ECO_DIR) --out $(ECO_HANDOFF) --release $(ECO_RELEASE) \
	    --lane-release 1.0

handoff-check-eco: HANDOFF = $(ECO_HANDOFF)
handoff-check-eco: HANDOFF_PLANT =
handoff-check-eco: HANDOFF_RUNS = $(ECO_CHECKS)/handoff-check
handoff-check-eco: HANDOFF_TOP_DEF = $(ECO_DIR)/6_final.def
handoff-check-eco: handoff-eco
	$(handoff_readback)

# OWN CHECKS ON THE ECO
# Every own check on the ECO's top with release 1.0's lane, each in its own folder of
# build/ldc_top_eco/checks. Each runs the release 1.0 rule with the ECO's files.
OWN_CHECKS_ECO := $(addsuffix -eco,$(OWN_CHECKS))
ECO_SIGNOFF_RUN := $(CHECKS)/ldc_top_eco
ECO_SUBMAKE = $(MAKE) --no-print-directory

.PHONY: own-checks-eco $(OWN_CHECKS_ECO)
own-checks-eco:
	@failed=; for check in $(OWN_CHECKS_ECO); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks on the ECO failed:$$failed: FAIL"; exit 1; fi; \
	echo "own checks on the ECO: $(words $(OWN_CHECKS_ECO)) passed: PASS"

scan-shift-eco: eco-scan-views
	$(ECO_SUBMAKE) scan-shift SCAN_VIEW_DIR=$(ECO_SCAN_VIEWS) SCAN_SHIFT_DIR=$(ECO_CHECKS)/scan-shift

scan-capture-eco: eco-scan-views
	$(ECO_SUBMAKE) scan-capture SCAN_VIEW_DIR=$(ECO_SCAN_VIEWS) SCAN_CAPTURE_DIR=$(ECO_CHECKS)/scan-capture

# Flat timing compares with the ECO's own sign-off run (make eco-signoff), which must
# hold the timing, power and ir groups.
ECO_FLAT = FLAT_TOP_DIR=$(ECO_DIR) FLAT_TOP_KEY=$(ECO_DIR)/6_final.def TOP_SIGNOFF_RUN=$(ECO_SIGNOFF_RUN)
flat-timing-eco clock-check-eco clock-check-signoff-eco: $(ECO_VIEWS)
	$(ECO_SUBMAKE) $(@:-eco=) $(ECO_FLAT) HC=$(ECO_CHECKS)/$(@:-eco=)

layout-check-eco tm2-spacing-eco antenna-strict-eco: $(ECO_DIR)/6_final.gds
	$(ECO_SUBMAKE) $(@:-eco=) LAYOUT_TOP_DIR=$(ECO_DIR) LAYOUT_CHECKS=$(ECO_CHECKS)

# The ECO keeps release 1.0's grid and never runs the grid step, so the step's taps are
# release 1.0's, checked against the ECO's sign-off configuration.
tap-check-eco:
	$(ECO_SUBMAKE) tap-check TAP_CONFIG=signoff/ldc_top_eco.toml

ECO_POWER = POWER_DIR=$(ECO_CHECKS)/power POWER_TOP_DIR=$(ECO_DIR) POWER_CONFIG=signoff/ldc_top_eco.toml \
    POWER_BENCH=$(ECO_SRC)/tb/ldc_tb.sv POWER_TOP_SIGNOFF=$(ECO_SIGNOFF_RUN) POWER_TOP_LOGS=$(TOP_DIR)
power-checks-eco: $(ECO_VIEWS)
	$(ECO_SUBMAKE) power-checks $(ECO_POWER)

bist-netlist-eco: $(ECO_VIEWS)
	$(ECO_SUBMAKE) bist-netlist BIST_DIR=$(ECO_CHECKS)/bist-netlist BIST_TOP_NETLIST=$(ECO_DIR)/ldc_top.v

# PLANTED FAULTS ON THE ECO
# The own checks that read the ECO's files run once more on copies of those files with
# the faults that they are planted with on release 1.0. Each must then fail with its own
# verdict line; a run that stops without one is a miss. power-checks-bad and
# gds-readback-planted pass only when every copy that they plant fails.
ECO_PLANTED_DIR = $(ECO_CHECKS)/planted
ECO_SCAN_SHIFT = SCAN_VIEW_DIR=$(ECO_SCAN_VIEWS) SCAN_SHIFT_DIR=$(ECO_PLANTED_DIR)/scan-shift
ECO_SCAN_CAPTURE = SCAN_VIEW_DIR=$(ECO_SCAN_VIEWS) SCAN_CAPTURE_DIR=$(ECO_PLANTED_DIR)/scan-capture
ECO_MUST_FAIL := scan-shift scan-capture flat-timing clock-check layout-check tm2-spacing tap-check \
    antenna-strict handoff-check
ECO_MUST_PASS := power-checks-bad gds-readback-planted
ECO_PLANT_scan-shift = scan-shift-top $(ECO_SCAN_SHIFT) SCAN_BREAK=17:200:cut
ECO_PLANT_scan-capture = scan-capture-top $(ECO_SCAN_CAPTURE) SCAN_BREAK=17:200:data
ECO_PLANT_flat-timing = flat-plant $(ECO_FLAT) HC=$(ECO_PLANTED_DIR)/flat-timing PLANT=hold
ECO_PLANT_clock-check = flat-plant $(ECO_FLAT) HC=$(ECO_PLANTED_DIR)/clock-check PLANT=stagger
ECO_PLANT_layout-check = layout-check-eco LAYOUT_FAULT=1
ECO_PLANT_tm2-spacing = tm2-spacing-eco LAYOUT_FAULT=1
ECO_PLANT_tap-check = tap-check-eco LAYOUT_FAULT=1
ECO_PLANT_antenna-strict = antenna-strict-eco LAYOUT_FAULT=1
ECO_PLANT_handoff-check = handoff-check-eco HANDOFF_PLANT=1 HANDOFF_RUNS=$(ECO_PLANTED_DIR)/handoff-check
ECO_PLANT_power-checks-bad = power-checks-bad $(ECO_POWER)
ECO_PLANT_gds-readback-planted = gds-readback-planted HANDOFF=$(ECO_HANDOFF) GDS_PLANTED=$(ECO_PLANTED_DIR)/gds

.PHONY: planted-eco
planted-eco: eco-scan-views $(ECO_DIR)/6_final.gds handoff-eco
	@rm -rf $(ECO_PLANTED_DIR) && mkdir -p $(ECO_PLANTED_DIR); missed=; \
	$(foreach check,$(ECO_MUST_FAIL), \
	    log=$(ECO_PLANTED_DIR)/$(check).log; \
	    if $(ECO_SUBMAKE) $(ECO_PLANT_$(check)) > $$log 2>&1; then \
	        echo "$(check): passed on its planted copy, see $$log"; missed="$$missed $(check)"; \
	    elif line=$$(grep -E 'FAIL$$' $$log | tail -1) && [ -n "$$line" ]; then echo "$(check): $$line"; \
	    else echo "$(check): stopped without a verdict, see $$log"; missed="$$missed $(check)"; fi;) \
	$(foreach check,$(ECO_MUST_PASS), \
	    log=$(ECO_PLANTED_DIR)/$(check).log; \
	    if $(ECO_SUBMAKE) $(ECO_PLANT_$(check)) > $$log 2>&1; then echo "$(check): $$(tail -1 $$log)"; \
	    else echo "$(check): a planted copy was not caught, see $$log"; missed="$$missed $(check)"; fi;) \
	if [ -n "$$missed" ]; then echo "planted faults on the ECO missed by:$$missed: FAIL"; exit 1; fi; \
	echo "planted faults on the ECO: $(words $(ECO_MUST_FAIL) $(ECO_MUST_PASS)) checks caught theirs: PASS"

# SPEED GRADE
# The 125 MHz grade builds both levels afresh with the base scripts, each in a folder of
# its own. Its constraints stand in constraints/LEVEL_125, and its settings in
# flow/LEVEL_125: settings.tcl for every stage and STAGE.tcl where one stage differs.
# The top synthesizes the ECO's patched copy of the RTL and reads the grade's lane.
GRADE := 125
GRADE_LANE := ldc_lane_$(GRADE)
GRADE_TOP := ldc_top_$(GRADE)
GL_DIR := $(BUILD)/$(GRADE_LANE)
GT_DIR := $(BUILD)/$(GRADE_TOP)

# $(call grade_settings,LEVEL,STAGE) lists the settings files that a stage reads.
grade_settings = flow/$(1)/settings.tcl $(wildcard flow/$(1)/$(2).tcl)
# $(call grade_layout,LEVEL,MODULE,DIR,STAGE,SCRIPT,LOG) runs a base script for the grade.
grade_layout = LEVEL=$(2) BUILD_DIR=$(3) GRADE_SETTINGS="$(call grade_settings,$(1),$(4))" $(call layout,$(5),$(6))

# GRADE LANE
GL_LAYOUT = $(call grade_layout,$(GRADE_LANE),ldc_lane,$(GL_DIR),$(1),$(2),$(GL_DIR)/$(3).log)
GL_STAGE = $(call GL_LAYOUT,$(1),flow/ldc_lane/$(1).tcl,$(2))
GL_INPUTS = $(call content,flow/ldc_lane/$(1).tcl $(call grade_settings,$(GRADE_LANE),$(1)) $(2))
GL_SDC := $(wildcard constraints/$(GRADE_LANE)/*.sdc) $(wildcard constraints/ldc_lane*.sdc)

$(GL_DIR)/synth/ldc_lane.v: $(call content,$(RTL_ldc_lane) $(GL_SDC) tools/synth_ldc_lane.tcl)
	mkdir -p $(@D)
	printf '%s\n' $(RTL_ldc_lane) > $(@D)/rtl.f
	SYNTH_SDC=constraints/$(GRADE_LANE)/ldc_lane_func.sdc \
	    $(call synthesize,ldc_lane,$(@D),$(@D)/rtl.f) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }

# The grade keeps the pins of releases 1.0 and 1.1, which are the base lane's and top's.
$(GL_DIR)/2_floorplan.odb: $(GL_DIR)/synth/ldc_lane.v $(LANE_DIR)/ldc_lane.lef \
    $(call GL_INPUTS,floorplan,flow/ldc_lane/setup.tcl $(FLOW_COMMON))
	PIN_REFERENCE=$(LANE_DIR)/ldc_lane.lef $(call GL_STAGE,floorplan,2_floorplan)

$(GL_DIR)/3_pdn.odb: $(GL_DIR)/2_floorplan.odb $(call GL_INPUTS,pdn)
	$(call GL_STAGE,pdn,3_pdn)

$(GL_DIR)/4_place.odb: $(GL_DIR)/3_pdn.odb $(call GL_INPUTS,place,flow/ties.tcl)
	$(call GL_STAGE,place,4_place)

$(GL_DIR)/5_cts.odb: $(GL_DIR)/4_place.odb $(call GL_INPUTS,cts,flow/clock_tree.tcl)
	$(call GL_STAGE,cts,5_cts)

$(GL_DIR)/5_1_grt.odb: $(GL_DIR)/5_cts.odb $(call GL_INPUTS,grt)
	$(call GL_STAGE,grt,5_1_grt)

$(GL_DIR)/5_2_route.odb: $(GL_DIR)/5_1_grt.odb $(call GL_INPUTS,route)
	$(call GL_STAGE,route,5_2_route)

GL_FINAL := $(foreach suffix,odb def v sdc spef,$(GL_DIR)/6_final.$(suffix))
$(GL_FINAL) &: $(GL_DIR)/5_2_route.odb $(call GL_INPUTS,final)
	$(call GL_STAGE,final,6_final)

$(GL_DIR)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	mkdir -p $(@D)
	$(call klayout_tech,$(GRADE_LANE),$(LANE_LEFS))

$(GL_DIR)/6_final.gds: $(GL_DIR)/6_final.def $(GL_DIR)/klayout.lyt
	$(call stream_gds,ldc_lane,$(GRADE_LANE),$(LANE_CELL_GDS))

GL_TIMING_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(GL_DIR)/ldc_lane_$(corner).lib)
GL_ABSTRACT := $(GL_DIR)/ldc_lane.lef $(GL_DIR)/ldc_lane.v $(GL_DIR)/ldc_lane_scan.txt
GL_VIEWS := $(GL_ABSTRACT) $(GL_TIMING_VIEWS)
GL_MODE_SDC := $(foreach mode,$(VIEW_MODES),$(GL_DIR)/ldc_lane_$(mode).sdc)
GL_CORNER_SPEF := $(foreach corner,$(VIEW_CORNERS),$(GL_DIR)/spef/ldc_lane_$(corner).spef)
GL_TEST_VIEWS := $(foreach mode,$(TEST_MODES),$(foreach corner,$(VIEW_CORNERS),$(GL_DIR)/ldc_lane_$(mode)_$(corner).lib))

$(GL_TIMING_VIEWS) &: $(GL_FINAL) $(call GL_INPUTS,views)
	for corner in $(VIEW_CORNERS); do \
	    CORNER=$$corner $(call GL_STAGE,views,views_$$corner); \
	done

$(GL_ABSTRACT) &: $(GL_FINAL) $(call GL_INPUTS,abstract)
	$(call GL_STAGE,abstract,abstract)

$(GL_MODE_SDC): $(GL_DIR)/ldc_lane_%.sdc: $(GL_FINAL) $(call content,flow/mode_sdc.tcl $(GL_SDC))
	MODE=$* $(call GL_LAYOUT,mode_sdc,flow/mode_sdc.tcl,sdc_$*)

$(GL_CORNER_SPEF) &: $(GL_FINAL) $(call content,flow/corner_spef.tcl flow/common.tcl)
	LEVEL=ldc_lane BUILD_DIR=$(GL_DIR) tclsh flow/corner_spef.tcl $(GL_DIR)/spef/ldc_lane.spef

$(GL_TEST_VIEWS): $(GL_DIR)/ldc_lane_%.lib: $(GL_FINAL) $(call content,flow/test_views.tcl $(GL_SDC))
	$(call test_view_of,$*) $(call GL_LAYOUT,test_views,flow/test_views.tcl,test_views_$*)

.PHONY: $(GRADE_LANE) $(addprefix $(GRADE_LANE).,synth floorplan pdn place cts grt route final gds views)
$(GRADE_LANE): $(GRADE_LANE).gds $(GRADE_LANE).views
$(GRADE_LANE).synth: $(GL_DIR)/synth/ldc_lane.v
$(GRADE_LANE).floorplan: $(GL_DIR)/2_floorplan.odb
$(GRADE_LANE).pdn: $(GL_DIR)/3_pdn.odb
$(GRADE_LANE).place: $(GL_DIR)/4_place.odb
$(GRADE_LANE).cts: $(GL_DIR)/5_cts.odb
$(GRADE_LANE).grt: $(GL_DIR)/5_1_grt.odb
$(GRADE_LANE).route: $(GL_DIR)/5_2_route.odb
$(GRADE_LANE).final: $(GL_FINAL)
$(GRADE_LANE).gds: $(GL_DIR)/6_final.gds
$(GRADE_LANE).views: $(GL_VIEWS) $(GL_MODE_SDC) $(GL_CORNER_SPEF) $(GL_TEST_VIEWS)

# GRADE TOP
# The top's scripts find the lane under $BUILD/ldc_lane, so the grade's top runs with a
# folder that links the grade's lane there.
GT_BLOCKS := $(GT_DIR)/blocks
GT_LAYOUT = BUILD=$(GT_BLOCKS) $(call grade_layout,$(GRADE_TOP),ldc_top,$(GT_DIR),$(1),$(2),$(GT_DIR)/$(3).log)
GT_STAGE = $(call GT_LAYOUT,$(1),flow/ldc_top/$(1).tcl,$(2))
GT_INPUTS = $(call content,flow/ldc_top/$(1).tcl $(call grade_settings,$(GRADE_TOP),$(1)) $(2))
GT_SDC := $(wildcard constraints/$(GRADE_TOP)/*.sdc) $(wildcard constraints/ldc_top*.sdc)

$(GT_BLOCKS)/ldc_lane:
	mkdir -p $(@D) && ln -sfn ../../$(GRADE_LANE) $@

$(GT_DIR)/synth/ldc_top.v: $(ECO_DIR)/synth/rtl.f $(ECO_DIR)/synth/rtl.sum $(call content,$(GT_SDC) tools/synth_ldc_top.tcl)
	mkdir -p $(@D)
	cp $(ECO_DIR)/synth/rtl.f $(@D)/rtl.f
	SYNTH_SDC=constraints/$(GRADE_TOP)/ldc_top_func.sdc \
	    $(call synthesize,ldc_top,$(@D),$(@D)/rtl.f) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }

$(GT_DIR)/2_floorplan.odb: $(GT_DIR)/synth/ldc_top.v $(GL_VIEWS) $(call content,$(TOP_DIR)/ldc_top.lef) \
    $(call GT_INPUTS,floorplan,flow/ldc_top/setup.tcl $(FLOW_COMMON)) | $(GT_BLOCKS)/ldc_lane
	PIN_REFERENCE=$(TOP_DIR)/ldc_top.lef $(call GT_STAGE,floorplan,2_floorplan)

$(GT_DIR)/3_pdn.odb: $(GT_DIR)/2_floorplan.odb $(call GT_INPUTS,pdn)
	$(call GT_STAGE,pdn,3_pdn)

$(GT_DIR)/4_place.odb: $(GT_DIR)/3_pdn.odb $(call GT_INPUTS,place,flow/ties.tcl)
	$(call GT_STAGE,place,4_place)

$(GT_DIR)/5_cts.odb: $(GT_DIR)/4_place.odb $(call GT_INPUTS,cts,flow/ldc_top/cts_test.tcl flow/clock_tree.tcl)
	$(call GT_STAGE,cts,5_cts)
	$(call GT_LAYOUT,cts,flow/ldc_top/cts_test.tcl,5_cts_test)

$(GT_DIR)/5_1_grt.odb: $(GT_DIR)/5_cts.odb $(call GT_INPUTS,grt)
	$(call GT_STAGE,grt,5_1_grt)

$(GT_DIR)/5_2_route.odb: $(GT_DIR)/5_1_grt.odb $(call GT_INPUTS,route)
	$(call GT_STAGE,route,5_2_route)

$(GT_DIR)/5_3_eco.odb: $(GT_DIR)/5_2_route.odb $(call GT_INPUTS,eco,$(GT_SDC) flow/via_resistance.tcl)
	ECO_FROM=5_2_route $(call GT_STAGE,eco,5_3_eco)

GT_FINAL := $(foreach suffix,odb def v sdc spef,$(GT_DIR)/6_final.$(suffix))
$(GT_FINAL) &: $(GT_DIR)/5_3_eco.odb $(call GT_INPUTS,final,flow/via_resistance.tcl)
	$(call GT_STAGE,final,6_final)

GT_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(GL_DIR)/ldc_lane.lef
GT_CELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
    $(REAL_BUILD)/$(GRADE_LANE)/6_final.gds

$(GT_DIR)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt $(GL_DIR)/ldc_lane.lef
	mkdir -p $(@D)
	$(call klayout_tech,$(GRADE_TOP),$(GT_LEFS))

$(GT_DIR)/6_final.gds: $(GT_DIR)/6_final.def $(GT_DIR)/klayout.lyt $(GL_DIR)/6_final.gds
	$(call stream_gds,ldc_top,$(GRADE_TOP),$(GT_CELL_GDS))

GT_SCAN_VIEWS := $(GT_DIR)/ldc_top.v $(GT_DIR)/ldc_top_scan.txt
GT_TIMING_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(GT_DIR)/ldc_top_$(corner).lib)
GT_MODE_SDC := $(foreach mode,$(VIEW_MODES),$(GT_DIR)/ldc_top_$(mode).sdc)
GT_CORNER_SPEF := $(foreach corner,$(VIEW_CORNERS),$(GT_DIR)/spef/ldc_top_$(corner).spef)
GT_TEST_VIEWS := $(foreach mode,$(TEST_MODES),$(foreach corner,$(VIEW_CORNERS),$(GT_DIR)/ldc_top_$(mode)_$(corner).lib))
GT_VIEWS := $(GT_SCAN_VIEWS) $(GT_DIR)/ldc_top.lef $(GT_TIMING_VIEWS) $(GT_MODE_SDC) $(GT_CORNER_SPEF)

$(GT_SCAN_VIEWS) &: $(GT_FINAL) $(call GT_INPUTS,views)
	$(call GT_STAGE,views,views)

$(GT_DIR)/ldc_top.lef: $(GT_FINAL) $(call GT_INPUTS,abstract)
	$(call GT_STAGE,abstract,abstract)

$(GT_TIMING_VIEWS) &: $(GT_FINAL) $(GL_TIMING_VIEWS) $(call GT_INPUTS,timing_views)
	for corner in $(VIEW_CORNERS); do \
	    CORNER=$$corner $(call GT_STAGE,timing_views,timing_views_$$corner); \
	done

$(GT_MODE_SDC): $(GT_DIR)/ldc_top_%.sdc: $(GT_FINAL) $(GL_TIMING_VIEWS) $(call content,flow/mode_sdc.tcl $(GT_SDC))
	MODE=$* $(call GT_LAYOUT,mode_sdc,flow/mode_sdc.tcl,sdc_$*)

$(GT_CORNER_SPEF) &: $(GT_FINAL) $(call content,flow/corner_spef.tcl flow/common.tcl)
	LEVEL=ldc_top BUILD_DIR=$(GT_DIR) tclsh flow/corner_spef.tcl $(GT_DIR)/spef/ldc_top.spef

$(GT_TEST_VIEWS): $(GT_DIR)/ldc_top_%.lib: $(GT_FINAL) $(GL_DIR)/ldc_lane_%.lib $(call content,flow/test_views.tcl $(GT_SDC))
	$(call test_view_of,$*) $(call GT_LAYOUT,test_views,flow/test_views.tcl,test_views_$*)

.PHONY: $(GRADE_TOP) $(addprefix $(GRADE_TOP).,synth floorplan pdn place cts grt route eco final gds views)
$(GRADE_TOP): $(GRADE_TOP).gds $(GRADE_TOP).views
$(GRADE_TOP).synth: $(GT_DIR)/synth/ldc_top.v
$(GRADE_TOP).floorplan: $(GT_DIR)/2_floorplan.odb
$(GRADE_TOP).pdn: $(GT_DIR)/3_pdn.odb
$(GRADE_TOP).place: $(GT_DIR)/4_place.odb
$(GRADE_TOP).cts: $(GT_DIR)/5_cts.odb
$(GRADE_TOP).grt: $(GT_DIR)/5_1_grt.odb
$(GRADE_TOP).route: $(GT_DIR)/5_2_route.odb
$(GRADE_TOP).eco: $(GT_DIR)/5_3_eco.odb
$(GRADE_TOP).final: $(GT_FINAL)
$(GRADE_TOP).gds: $(GT_DIR)/6_final.gds
$(GRADE_TOP).views: $(GT_VIEWS) $(GT_TEST_VIEWS)

# GRADE SIGN-OFF
# Each level's design description at the grade's period, so that the testbench runs at
# 8.0 ns. The top's is the ECO's patched copy.
GL_DESIGN := $(GL_DIR)/design.json
GT_DESIGN := $(GT_DIR)/design.json

$(GL_DESIGN): designs/ldc_lane.json $(call content,flow/grade_design.py)
	mkdir -p $(@D)
	$(PYTHON) flow/grade_design.py --base $< --clock clk --period 8.0 \
	    --sdc constraints/$(GRADE_LANE)/ldc_lane_func.sdc --out $@

$(GT_DESIGN): $(ECO_DIR)/design.json $(call content,flow/grade_design.py)
	mkdir -p $(@D)
	$(PYTHON) flow/grade_design.py --base $< --clock core_clk --period 8.0 \
	    --sdc constraints/$(GRADE_TOP)/ldc_top_func.sdc --out $@

.PHONY: grade grade-signoff grade-quick
grade: $(GRADE_LANE) $(GRADE_TOP) $(GL_DESIGN) $(GT_DESIGN)

# CI reads the block's configurations at 125 and 118 MHz and their design descriptions.
grade-quick: $(GL_DESIGN) $(GT_DESIGN)
	$(SIGNOFF) run $(SIGNOFF_CORES) signoff/$(GRADE_LANE).toml --only lock,design --out $(CHECKS)/$(GRADE_LANE).quick
	$(SIGNOFF) run $(SIGNOFF_CORES) signoff/$(GRADE_TOP).toml --only lock,design --out $(CHECKS)/$(GRADE_TOP).quick
	$(SIGNOFF) run $(SIGNOFF_CORES) signoff/ldc_lane_118.toml --only lock,design --out $(CHECKS)/ldc_lane_118.quick
	$(SIGNOFF) run $(SIGNOFF_CORES) signoff/ldc_top_118.toml --only lock,design --out $(CHECKS)/ldc_top_118.quick

grade-signoff: grade
	$(SIGNOFF) run $(SIGNOFF_CORES) $(SIGNOFF_ARGS) signoff/$(GRADE_LANE).toml
	$(SIGNOFF) run $(SIGNOFF_CORES) $(SIGNOFF_ARGS) signoff/$(GRADE_TOP).toml

# The block at 118 MHz: both grade levels signed off at 8.47 ns with the limits and
# constraints of the 118 MHz reference. The top's run finds the lane's in
# build/signoff/ldc_lane_118.
.PHONY: signoff-118
signoff-118: grade $(ECO_DIR)/design.json
	$(SIGNOFF) run $(SIGNOFF_CORES) $(SIGNOFF_ARGS) signoff/ldc_lane_118.toml
	$(SIGNOFF) run $(SIGNOFF_CORES) $(SIGNOFF_ARGS) signoff/ldc_top_118.toml

# The grade top's picture, committed as doc/images/ldc_top_125.png, drawn as the
# release's.
.PHONY: picture-top-125
picture-top-125: $(GT_DIR)/6_final.gds
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/floorplan_picture.py $(GT_DIR)/6_final.gds doc/images/ldc_top_125.png 1000

# OWN CHECKS ON THE GRADE
# Every own check on the grade's lane and top, each in its own folder of
# build/ldc_top_125/checks, by the release 1.0 rule with the grade's files. No rule here
# names a layout as a prerequisite, so the layouts are read where they stand and are
# never rebuilt, by the base rules or the grade's. The timed shift run is the exception:
# its SDFs name the layout files, so that an SDF is never older than its netlist.
# flat-timing-118 times the grade's layouts flat at 118 MHz, the base's period.
OWN_CHECKS_GRADE := $(addsuffix -$(GRADE),$(OWN_CHECKS)) flat-timing-118 scan-shift-timed-$(GRADE)
GT_CHECKS := $(GT_DIR)/checks
GRADE_PERIOD := 8.0
GRADE_CORE_CLOCK := $(GRADE_PERIOD) 0/4.0
# The grade's sign-off runs of make grade-signoff, which flat timing and the drop check
# compare with
GRADE_LANE_SIGNOFF_RUN ?= $(BUILD)/signoff/$(GRADE_LANE)
GRADE_TOP_SIGNOFF_RUN ?= $(BUILD)/signoff/$(GRADE_TOP)

.PHONY: own-checks-$(GRADE) $(OWN_CHECKS_GRADE) grade-scan-views
own-checks-$(GRADE):
	@failed=; for check in $(OWN_CHECKS_GRADE); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks on the $(GRADE) MHz grade failed:$$failed: FAIL"; exit 1; fi; \
	echo "own checks on the $(GRADE) MHz grade: $(words $(OWN_CHECKS_GRADE)) passed: PASS"

# SCAN
GRADE_SCAN_VIEWS := $(GT_DIR)/scan_views
grade-scan-views:
	rm -rf $(GRADE_SCAN_VIEWS) && mkdir -p $(GRADE_SCAN_VIEWS)/ldc_top $(GRADE_SCAN_VIEWS)/ldc_lane
	cp $(GT_SCAN_VIEWS) $(GRADE_SCAN_VIEWS)/ldc_top/
	cp $(GL_DIR)/ldc_lane.v $(GL_DIR)/ldc_lane_scan.txt $(GRADE_SCAN_VIEWS)/ldc_lane/

scan-shift-$(GRADE): grade-scan-views
	$(MAKE) --no-print-directory scan-shift SCAN_VIEW_DIR=$(GRADE_SCAN_VIEWS) SCAN_SHIFT_DIR=$(GT_CHECKS)/scan-shift

scan-capture-$(GRADE): grade-scan-views
	$(MAKE) --no-print-directory scan-capture SCAN_VIEW_DIR=$(GRADE_SCAN_VIEWS) SCAN_CAPTURE_DIR=$(GT_CHECKS)/scan-capture

# Shift-mode SDF of each level at the slow and the fast corner, one session each. The
# top's is written with its lanes linked in, so that it holds their cells too. Unlike
# the checks above, and like the timing views, these rules name the layout files that
# they read, so that an SDF is never older than its netlist.
TIMED_CORNERS := slow fast
GL_SHIFT_SDF := $(foreach corner,$(TIMED_CORNERS),$(GL_DIR)/ldc_lane_shift_$(corner).sdf)
GT_SHIFT_SDF := $(foreach corner,$(TIMED_CORNERS),$(GT_DIR)/ldc_top_shift_$(corner).sdf)

$(GL_SHIFT_SDF): $(GL_DIR)/ldc_lane_shift_%.sdf: $(GL_FINAL) \
    $(call content,flow/write_sdf.tcl flow/common.tcl $(call grade_settings,$(GRADE_LANE),write_sdf) $(GL_SDC))
	CORNER=$* $(call GL_LAYOUT,write_sdf,flow/write_sdf.tcl,write_sdf_$*)

$(GT_SHIFT_SDF): $(GT_DIR)/ldc_top_shift_%.sdf: $(GT_FINAL) $(GT_SCAN_VIEWS) $(GL_ABSTRACT) $(GL_DIR)/spef/ldc_lane_%.spef \
    $(call content,flow/write_sdf.tcl flow/common.tcl $(call grade_settings,$(GRADE_TOP),write_sdf) $(GT_SDC)) \
    | $(GT_BLOCKS)/ldc_lane
	LANE_MACROS="$(LANE_SRAMS)" CORNER=$* $(call GT_LAYOUT,write_sdf,flow/write_sdf.tcl,write_sdf_$*)

# Both levels at each corner: the lane with its own SDF, and the top, the block
# delivered, with the lanes' cells in its own. Each corner ends with one verdict line.
GRADE_TIMED = SCAN_VIEW_DIR=$(GRADE_SCAN_VIEWS) SCAN_TIMED_DIR=$(GT_CHECKS)/scan-shift-timed
GRADE_TIMED_SDF_lane = $(GL_SHIFT_SDF)
GRADE_TIMED_SDF_top = $(GT_SHIFT_SDF)

.PHONY: scan-shift-timed-$(GRADE)
scan-shift-timed-$(GRADE): grade-scan-views $(GL_SHIFT_SDF) $(GT_SHIFT_SDF)
	@failed=; $(foreach corner,$(TIMED_CORNERS), \
	    levels=; verdict=PASS; \
	    $(foreach level,lane top, \
	        if $(MAKE) --no-print-directory scan-shift-timed-$(level) $(GRADE_TIMED) SCAN_TIMED_CORNER=$(corner) \
	            SCAN_TIMED_SDF=$(filter %_$(corner).sdf,$(GRADE_TIMED_SDF_$(level))); \
	        then levels="$$levels, ldc_$(level) passed"; else levels="$$levels, ldc_$(level) failed"; verdict=FAIL; fi;) \
	    echo "SCAN SHIFT TIMED $(GRADE) MHz $(corner):$${levels#,} $$verdict"; \
	    [ $$verdict = PASS ] || failed="$$failed $(corner)";) \
	[ -z "$$failed" ]

# FLAT TIMING
# The sessions read the grade's mode files, which set the period and source the base ones.
GRADE_FLAT = FLAT_TOP_DIR=$(GT_DIR) FLAT_LANE_DIR=$(GL_DIR) FLAT_TOP_KEY=$(GT_DIR)/6_final.def \
    FLAT_LANE_KEY=$(GL_DIR)/6_final.def FLAT_SDC_DIR=constraints/$(GRADE_TOP) \
    TOP_SIGNOFF_RUN=$(GRADE_TOP_SIGNOFF_RUN) LANE_SIGNOFF_RUN=$(GRADE_LANE_SIGNOFF_RUN)
flat-timing-$(GRADE) clock-check-$(GRADE) clock-check-signoff-$(GRADE):
	$(MAKE) --no-print-directory $(@:-$(GRADE)=) $(GRADE_FLAT) HC=$(GT_CHECKS)/$(@:-$(GRADE)=)

# The grade's layouts with the base's mode files, which set 8.47 ns: how the grade serves
# 118 MHz. The sign-off runs that it compares extraction with are the grade's own.
.PHONY: flat-timing-118
flat-timing-118:
	$(MAKE) --no-print-directory flat-timing $(filter-out FLAT_SDC_DIR=%,$(GRADE_FLAT)) HC=$(GT_CHECKS)/flat-timing-118

# LAYOUT
GRADE_LAYOUT = LAYOUT_TOP_DIR=$(GT_DIR) LAYOUT_LANE_DIR=$(GL_DIR) LAYOUT_TOP_LEFS="$(GT_LEFS)" LAYOUT_CHECKS=$(GT_CHECKS)
layout-check-$(GRADE) tm2-spacing-$(GRADE) antenna-strict-$(GRADE):
	$(MAKE) --no-print-directory $(@:-$(GRADE)=) $(GRADE_LAYOUT)

# The grade's top runs its own grid step, whose taps must be those of its configuration.
tap-check-$(GRADE):
	$(MAKE) --no-print-directory tap-check TAP_CONFIG=signoff/$(GRADE_TOP).toml TAP_SOURCES=$(GT_DIR)/power_sources.txt

# POWER AND BIST
# Both levels' netlists at the grade's period, with the bench of the patched copy that
# the grade's top is built from.
GRADE_POWER = POWER_DIR=$(GT_CHECKS)/power POWER_TOP_DIR=$(GT_DIR) POWER_LANE_DIR=$(GL_DIR) \
    POWER_CONFIG=signoff/$(GRADE_TOP).toml POWER_BENCH=$(ECO_SRC)/tb/ldc_tb.sv \
    POWER_LANE_SIGNOFF=$(GRADE_LANE_SIGNOFF_RUN) POWER_TOP_SIGNOFF=$(GRADE_TOP_SIGNOFF_RUN) \
    POWER_CORE_CLOCK="$(GRADE_CORE_CLOCK)" NETLIST_PERIOD=$(GRADE_PERIOD)
power-checks-$(GRADE):
	$(MAKE) --no-print-directory power-checks $(GRADE_POWER)

GRADE_BIST = BIST_TOP_NETLIST=$(GT_DIR)/ldc_top.v BIST_LANE_NETLIST=$(GL_DIR)/ldc_lane.v NETLIST_PERIOD=$(GRADE_PERIOD)
bist-netlist-$(GRADE):
	$(MAKE) --no-print-directory bist-netlist BIST_DIR=$(GT_CHECKS)/bist-netlist $(GRADE_BIST)

# HAND-OFF OF THE GRADE
# Both levels of the grade, gathered where they stand and read back at the grade's
# period. Each abstract must also match the 118 MHz one's in size and in every pin's
# layer and shapes, so that the grade drops into the same floorplan.
GRADE_RELEASE := 1.4
GRADE_HANDOFF := $(BUILD)/handoff_$(GRADE_RELEASE)
LEF_MATCH = $(PYTHON) tests/handoff/lef_match.py
GRADE_LEF_PAIRS = --pair ldc_lane $(GRADE_HANDOFF)/ldc_lane/ldc_lane.lef $(LANE_DIR)/ldc_lane.lef \
    --pair ldc_top $(GRADE_HANDOFF)/ldc_top/ldc_top.lef $(TOP_DIR)/ldc_top.lef

.PHONY: handoff-$(GRADE) lef-match-planted-$(GRADE)
handoff-$(GRADE):
	$(PYTHON) flow/handoff.py --build $(BUILD) --lane $(GL_DIR) --top $(GT_DIR) --out $(GRADE_HANDOFF) \
	    --release $(GRADE_RELEASE) --grade "$(GRADE) MHz"

handoff-check-$(GRADE): HANDOFF = $(GRADE_HANDOFF)
handoff-check-$(GRADE): HANDOFF_PLANT =
handoff-check-$(GRADE): HANDOFF_RUNS = $(GT_CHECKS)/handoff-check
handoff-check-$(GRADE): HANDOFF_TOP_DEF = $(GT_DIR)/6_final.def
handoff-check-$(GRADE): HANDOFF_LANE_DEF = $(GL_DIR)/6_final.def
handoff-check-$(GRADE): HANDOFF_PERIOD = $(GRADE_PERIOD)
handoff-check-$(GRADE): handoff-$(GRADE)
	$(handoff_readback)
	$(LEF_MATCH) check $(GRADE_LEF_PAIRS)

# Passes only when the comparison fails on a copy of the top's abstract with one pin
# moved 10 um along its edge, and names that pin.
GRADE_LEF_PLANTED = $(GT_CHECKS)/planted/lef-match
lef-match-planted-$(GRADE):
	rm -rf $(GRADE_LEF_PLANTED) && mkdir -p $(GRADE_LEF_PLANTED)
	$(LEF_MATCH) plant --lef $(GRADE_HANDOFF)/ldc_top/ldc_top.lef --out $(GRADE_LEF_PLANTED)/ldc_top.lef \
	    --pin 'm_axis_tdata[3]' --by 0 10
	@log=$(GRADE_LEF_PLANTED)/check.log; \
	if $(LEF_MATCH) check --pair ldc_top $(GRADE_LEF_PLANTED)/ldc_top.lef $(TOP_DIR)/ldc_top.lef > $$log 2>&1; then \
	    cat $$log; echo "lef-match-planted: the moved pin was not found FAIL"; exit 1; fi; \
	grep '^FAIL ldc_top: pin m_axis_tdata\[3\]' $$log || { cat $$log; echo "lef-match-planted: no finding names the moved pin FAIL"; exit 1; }
	@echo "lef-match-planted: the comparison failed on the moved pin PASS"

# PLANTED FAULTS ON THE GRADE
# Each own check runs once more on copies of the grade's files with the fault that it
# is planted with on the ECO, and must fail with its own verdict line. The checks of
# GRADE_PLANT_PASS pass only when every copy that they plant fails. Flat timing and the
# drop check need the grade's sign-off runs, and without them are counted as missed, since
# a missing report would fail them for another reason.
GRADE_PLANTED_DIR = $(GT_CHECKS)/planted
GRADE_SUBMAKE = $(MAKE) --no-print-directory
GRADE_PLANT_FAIL := scan-shift scan-capture flat-timing clock-check clock-check-signoff layout-check tm2-spacing \
    tap-check antenna-strict handoff-check scan-shift-timed
GRADE_PLANT_PASS := power-checks-bad bist-netlist-bad gds-readback-planted lef-match-planted
GRADE_PLANT_SIGNOFF := flat-timing clock-check-signoff power-checks-bad
GRADE_PLANT_scan-shift = scan-shift-top SCAN_VIEW_DIR=$(GRADE_SCAN_VIEWS) SCAN_SHIFT_DIR=$(GRADE_PLANTED_DIR)/scan-shift \
    SCAN_BREAK=17:200:cut
GRADE_PLANT_scan-capture = scan-capture-top SCAN_VIEW_DIR=$(GRADE_SCAN_VIEWS) SCAN_CAPTURE_DIR=$(GRADE_PLANTED_DIR)/scan-capture \
    SCAN_BREAK=17:200:data
GRADE_PLANT_scan-shift-timed = scan-shift-timed-$(GRADE) SCAN_TIMED_SLOW_CELL=0:100:19.65
GRADE_PLANT_flat-timing = flat-plant $(GRADE_FLAT) HC=$(GRADE_PLANTED_DIR)/flat-timing PLANT=hold
GRADE_PLANT_clock-check = flat-plant $(GRADE_FLAT) HC=$(GRADE_PLANTED_DIR)/clock-check PLANT=stagger
GRADE_PLANT_clock-check-signoff = flat-plant $(GRADE_FLAT) HC=$(GRADE_PLANTED_DIR)/clock-check-signoff PLANT=slew \
    FLAT_PARASITICS=signoff
GRADE_PLANT_layout-check = layout-check-$(GRADE) LAYOUT_FAULT=1
GRADE_PLANT_tm2-spacing = tm2-spacing-$(GRADE) LAYOUT_FAULT=1
GRADE_PLANT_tap-check = tap-check-$(GRADE) LAYOUT_FAULT=1
GRADE_PLANT_antenna-strict = antenna-strict-$(GRADE) LAYOUT_FAULT=1
GRADE_PLANT_handoff-check = handoff-check-$(GRADE) HANDOFF_PLANT=1 HANDOFF_RUNS=$(GRADE_PLANTED_DIR)/handoff-check
GRADE_PLANT_power-checks-bad = power-checks-bad $(GRADE_POWER)
GRADE_PLANT_bist-netlist-bad = bist-netlist-bad BIST_DIR=$(GRADE_PLANTED_DIR)/bist-netlist $(GRADE_BIST)
GRADE_PLANT_gds-readback-planted = gds-readback-planted HANDOFF=$(GRADE_HANDOFF) GDS_PLANTED=$(GRADE_PLANTED_DIR)/gds
GRADE_PLANT_lef-match-planted = lef-match-planted-$(GRADE)
grade_signoff_missing = $(if $(filter $(1),$(GRADE_PLANT_SIGNOFF)),! { $(foreach run,$(GRADE_LANE_SIGNOFF_RUN) \
    $(GRADE_TOP_SIGNOFF_RUN),[ -f $(run)/report.json ] &&) true; },false)

.PHONY: planted-$(GRADE)
planted-$(GRADE): grade-scan-views handoff-$(GRADE)
	@rm -rf $(GRADE_PLANTED_DIR) && mkdir -p $(GRADE_PLANTED_DIR); missed=; \
	$(foreach check,$(GRADE_PLANT_FAIL), \
	    log=$(GRADE_PLANTED_DIR)/$(check).log; \
	    if $(call grade_signoff_missing,$(check)); then \
	        echo "$(check): not run, no sign-off run of the grade in $(GRADE_LANE_SIGNOFF_RUN) and $(GRADE_TOP_SIGNOFF_RUN)"; \
	        missed="$$missed $(check)"; \
	    elif $(GRADE_SUBMAKE) $(GRADE_PLANT_$(check)) > $$log 2>&1; then \
	        echo "$(check): passed on its planted copy, see $$log"; missed="$$missed $(check)"; \
	    elif line=$$(grep -E 'FAIL$$' $$log | tail -1) && [ -n "$$line" ]; then echo "$(check): $$line"; \
	    else echo "$(check): stopped without a verdict, see $$log"; missed="$$missed $(check)"; fi;) \
	$(foreach check,$(GRADE_PLANT_PASS), \
	    log=$(GRADE_PLANTED_DIR)/$(check).log; \
	    if $(call grade_signoff_missing,$(check)); then \
	        echo "$(check): not run, no sign-off run of the grade in $(GRADE_LANE_SIGNOFF_RUN) and $(GRADE_TOP_SIGNOFF_RUN)"; \
	        missed="$$missed $(check)"; \
	    elif $(GRADE_SUBMAKE) $(GRADE_PLANT_$(check)) > $$log 2>&1; then echo "$(check): $$(tail -1 $$log)"; \
	    else echo "$(check): a planted copy was not caught, see $$log"; missed="$$missed $(check)"; fi;) \
	if [ -n "$$missed" ]; then echo "planted faults on the $(GRADE) MHz grade missed by:$$missed: FAIL"; exit 1; fi; \
	echo "planted faults on the $(GRADE) MHz grade: $(words $(GRADE_PLANT_FAIL) $(GRADE_PLANT_PASS)) checks caught theirs: PASS"
