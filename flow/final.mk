# FINAL SETTINGS
FLOW_FINAL_INPUT ?= $(FLOW_BUILD)/vt/$(FLOW_TOP).odb
FLOW_FINAL := $(FLOW_BUILD)/final
# Repair may place every flavour that the flow allows, so every one of them is read
FLOW_FINAL_VT = $(or $(FLOW_REPAIR_VT),$(FLOW_VT))
export FLOW_FINAL_INPUT FLOW_FINAL_VT

# One OpenROAD session: log name, output folder, script, settings, lock
define final_session
	@mkdir -p $(2)/logs
	$(5) /usr/bin/time -f '%e s elapsed, %M kB peak' -o $(2)/logs/$(1).time env $(4) $(FLOW_OPENROAD) $(3) \
	  > $(2)/logs/$(1).log 2>&1 || { tail -20 $(2)/logs/$(1).log; exit 1; }
	@cat $(2)/logs/$(1).time
endef

.PHONY: final gds views view-check clock-report clock-slew-report leakage-report scan-enable-report spare-report endpoint-classes

# FINAL STAGE
FLOW_FINAL_FILES := $(addprefix $(FLOW_FINAL)/$(FLOW_TOP),.odb .def .v .rpt)

$(FLOW_FINAL)/inputs.sha256: $(FLOW_HOME)/final.tcl $(FLOW_HOME)/corners.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_FINAL_INPUT) flow-force
	$(call flow_signature,$(FLOW_LIB_SETTINGS) FLOW_FINAL_VT FLOW_CLOCK_WIRE_LAYER FLOW_MIN_ROUTING_LAYER FLOW_MIN_CLOCK_LAYER FLOW_MAX_ROUTING_LAYER)

# The stage reads the routed database under the flow's lock, so it never sees one half written
$(FLOW_FINAL_FILES) &: $(FLOW_FINAL)/inputs.sha256
	$(call final_session,final,$(FLOW_FINAL),$(FLOW_HOME)/final.tcl,,$(FLOW_LOCK))

final: $(FLOW_FINAL_FILES)
	@sed -n '1,/^(ps)/p' $(FLOW_FINAL)/$(FLOW_TOP).rpt

# GDS
# The SRAM macros have no layout in the kit and stay empty cells. A failed read-back check removes the file.
FLOW_PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOW_GDS_VT := L R SL
FLOW_GDS_LEFS := $(FLOW_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(FLOW_GDS_VT),$(FLOW_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(FLOW_MACROS),$(FLOW_PLATFORM_DIR)/lef/$(macro).lef)
FLOW_GDS_CELLS := $(foreach vt,$(FLOW_GDS_VT),$(FLOW_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_FINAL)/$(FLOW_TOP).gds: $(FLOW_FINAL)/$(FLOW_TOP).def $(FLOW_HOME)/stream_gds.py
	@mkdir -p $(FLOW_FINAL)/logs
	$(FLOW_PYTHON) $(FLOW_HOME)/stream_gds.py --def $< --top $(FLOW_TOP) --out $@ \
	  --lyt $(FLOW_PLATFORM_DIR)/KLayout/asap7.lyt --lef $(FLOW_GDS_LEFS) --gds $(FLOW_GDS_CELLS) \
	  --black-box $(FLOW_MACROS) > $(FLOW_FINAL)/logs/gds.log 2>&1 \
	  || { tail -20 $(FLOW_FINAL)/logs/gds.log; rm -f $@; exit 1; }
	@grep -E '^(black boxes|top cell|pins|cells|die|stream_gds)' $(FLOW_FINAL)/logs/gds.log

gds: $(FLOW_FINAL)/$(FLOW_TOP).gds

# HAND-OFF VIEWS
FLOW_VIEWS := $(FLOW_BUILD)/views
FLOW_VIEW_CORNERS := SS FF
FLOW_VIEW_MODELS := $(foreach corner,$(FLOW_VIEW_CORNERS),$(FLOW_VIEWS)/$(FLOW_TOP)_$(corner)_max.lib $(FLOW_VIEWS)/$(FLOW_TOP)_$(corner)_min.lib)
FLOW_VIEW_SHIFT_MODELS := $(foreach corner,$(FLOW_VIEW_CORNERS),$(FLOW_VIEWS)/$(FLOW_TOP)_shift_$(corner)_max.lib $(FLOW_VIEWS)/$(FLOW_TOP)_shift_$(corner)_min.lib)
FLOW_VIEW_FILES := $(addprefix $(FLOW_VIEWS)/$(FLOW_TOP),.lef .v .pg.v _SS.spef _FF.spef .func.sdc .shift.sdc) $(FLOW_VIEW_MODELS) \
  $(FLOW_VIEW_SHIFT_MODELS)
# Guard band of the timing models against reading their tables between points (ps)
FLOW_VIEW_GUARD_PS := 2
FLOW_VIEW_INPUTS := $(FLOW_HOME)/views.tcl $(FLOW_HOME)/corners.tcl $(FLOW_FINAL)/$(FLOW_TOP).odb

# Each corner's models come from a session that holds its corner alone: the session measures the port arcs in flat
# timing, and views_model.py writes the max and min models from them
$(FLOW_VIEWS)/$(FLOW_TOP)_%_max.lib $(FLOW_VIEWS)/$(FLOW_TOP)_%_min.lib $(FLOW_VIEWS)/$(FLOW_TOP)_%.spef: \
    $(FLOW_VIEW_INPUTS) $(FLOW_HOME)/views_model.py $(FLOW_SDC)
	$(call final_session,corner_$*,$(FLOW_VIEWS),$(FLOW_HOME)/views.tcl,FLOW_VIEW=$* FLOW_VIEW_MODE=func)
	python3 $(FLOW_HOME)/views_model.py --arcs $(FLOW_VIEWS)/work/$(FLOW_TOP)_$*.arcs \
	  --outline $(FLOW_VIEWS)/work/$(FLOW_TOP)_$*.outline.lib --top $(FLOW_TOP) --library $(NAME) --mode func --corner $* \
	  --out $(FLOW_VIEWS) --guard $(FLOW_VIEW_GUARD_PS)

# The shift models come from a session of their own at each corner, on the SPEF of the func session. Make takes this
# rule for them, since its stem is the shorter.
$(FLOW_VIEWS)/$(FLOW_TOP)_shift_%_max.lib $(FLOW_VIEWS)/$(FLOW_TOP)_shift_%_min.lib: \
    $(FLOW_VIEW_INPUTS) $(FLOW_HOME)/views_model.py $(FLOW_SHIFT_SDC) $(FLOW_VIEWS)/$(FLOW_TOP)_%.spef
	$(call final_session,corner_shift_$*,$(FLOW_VIEWS),$(FLOW_HOME)/views.tcl,FLOW_VIEW=$* FLOW_VIEW_MODE=shift)
	python3 $(FLOW_HOME)/views_model.py --arcs $(FLOW_VIEWS)/work/$(FLOW_TOP)_shift_$*.arcs \
	  --outline $(FLOW_VIEWS)/work/$(FLOW_TOP)_shift_$*.outline.lib --top $(FLOW_TOP) --library $(NAME) --mode shift --corner $* \
	  --out $(FLOW_VIEWS) --guard $(FLOW_VIEW_GUARD_PS)

# Each mode's SDC comes from the grade's own constraints
$(FLOW_VIEWS)/$(FLOW_TOP).func.sdc: FLOW_VIEW_MODE_SDC := $(FLOW_SDC)
$(FLOW_VIEWS)/$(FLOW_TOP).shift.sdc: FLOW_VIEW_MODE_SDC := $(FLOW_SHIFT_SDC)
$(FLOW_VIEWS)/$(FLOW_TOP).%.sdc: $(FLOW_VIEW_INPUTS) $(FLOW_SDC) $(FLOW_SHIFT_SDC) $(FLOW_VIEWS)/$(FLOW_TOP)_SS.spef
	$(call final_session,mode_$*,$(FLOW_VIEWS),$(FLOW_HOME)/views.tcl,FLOW_VIEW=$* FLOW_MODE_SDC=$(FLOW_VIEW_MODE_SDC))

$(FLOW_VIEWS)/$(FLOW_TOP).lef $(FLOW_VIEWS)/$(FLOW_TOP).v $(FLOW_VIEWS)/$(FLOW_TOP).pg.v &: $(FLOW_VIEW_INPUTS)
	$(call final_session,abstract,$(FLOW_VIEWS),$(FLOW_HOME)/views.tcl,FLOW_VIEW=abstract)

views: $(FLOW_VIEW_FILES)
	@ls -l $(FLOW_VIEW_FILES)

# VIEW CHECKS
# The views as an integrator reads them: ports agree across LEF, Liberty and both netlists, no build path in any, the
# LEF and every model link at a trivial top level with an arc on every pin, and each corner's models of each mode are
# no more optimistic than flat timing of the routed block in that mode on its own extraction at any port
FLOW_VIEW_CHECK := $(FLOW_VIEWS)/check
FLOW_VIEW_FLAT := $(FLOW_VIEW_CORNERS:%=$(FLOW_VIEW_CHECK)/flat_%.txt) $(FLOW_VIEW_CORNERS:%=$(FLOW_VIEW_CHECK)/flat_shift_%.txt)

$(FLOW_VIEW_CHECK)/flat_%.txt: scripts/compare_views_timing.tcl $(FLOW_HOME)/corners.tcl $(FLOW_FINAL)/$(FLOW_TOP).odb \
    $(FLOW_VIEWS)/$(FLOW_TOP)_%.spef $(FLOW_VIEWS)/$(FLOW_TOP).func.sdc
	$(call final_session,flat_$*,$(FLOW_VIEWS),scripts/compare_views_timing.tcl,VIEWS_DIR=$(FLOW_VIEWS) COMPARE_SIDE=flat COMPARE_MODE=func COMPARE_CORNER=$*)

$(FLOW_VIEW_CHECK)/flat_shift_%.txt: scripts/compare_views_timing.tcl $(FLOW_HOME)/corners.tcl $(FLOW_FINAL)/$(FLOW_TOP).odb \
    $(FLOW_VIEWS)/$(FLOW_TOP)_%.spef $(FLOW_VIEWS)/$(FLOW_TOP).shift.sdc
	$(call final_session,flat_shift_$*,$(FLOW_VIEWS),scripts/compare_views_timing.tcl,VIEWS_DIR=$(FLOW_VIEWS) COMPARE_SIDE=flat COMPARE_MODE=shift COMPARE_CORNER=$*)

# A second grade must drop into the same place on the chip, so its abstract must equal the 900 MHz grade's
FLOW_BASE_LEF := build/flow/views/$(FLOW_TOP).lef
FLOW_BASE_VIEWS := views

view-check: $(FLOW_VIEW_FILES) scripts/check_views.py scripts/check_views_top.tcl $(FLOW_VIEW_FLAT)
	python3 scripts/check_views.py --views $(FLOW_VIEWS) --top $(FLOW_TOP) --library $(NAME)
	$(if $(GRADE),test -f $(FLOW_BASE_LEF) || { echo "view-check: $(FLOW_BASE_LEF) is missing and the 900 MHz grade's make $(FLOW_BASE_VIEWS) must run first"; exit 1; })
	$(if $(GRADE),cmp $(FLOW_BASE_LEF) $(FLOW_VIEWS)/$(FLOW_TOP).lef && echo "view-check: the abstract equals the 900 MHz grade's")
	env VIEWS_DIR=$(FLOW_VIEWS) VIEWS_MODE=func $(FLOW_OPENROAD) scripts/check_views_top.tcl > $(FLOW_VIEWS)/logs/check_views_top.log 2>&1 \
	  || { tail -5 $(FLOW_VIEWS)/logs/check_views_top.log; exit 1; }
	env VIEWS_DIR=$(FLOW_VIEWS) VIEWS_MODE=shift $(FLOW_OPENROAD) scripts/check_views_top.tcl > $(FLOW_VIEWS)/logs/check_views_top_shift.log 2>&1 \
	  || { tail -5 $(FLOW_VIEWS)/logs/check_views_top_shift.log; exit 1; }
	@grep -h '^check_views_top' $(FLOW_VIEWS)/logs/check_views_top.log $(FLOW_VIEWS)/logs/check_views_top_shift.log
	@grep -h '^FIGURE' $(FLOW_VIEW_CORNERS:%=$(FLOW_VIEWS)/logs/flat_%.log)
	@status=0; for mode in func shift; do for corner in $(FLOW_VIEW_CORNERS); do \
	  env VIEWS_DIR=$(FLOW_VIEWS) COMPARE_SIDE=model COMPARE_MODE=$$mode COMPARE_CORNER=$$corner $(FLOW_OPENROAD) \
	    scripts/compare_views_timing.tcl > $(FLOW_VIEWS)/logs/compare_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(OPTIMISTIC|compare_views_timing)|Error' $(FLOW_VIEWS)/logs/compare_$${mode}_$$corner.log | head -20; \
	done; done; exit $$status

# CLOCK REPORT
# CLOCK_REPORT_DB may name any database after the clock tree, such as $(FLOW_BUILD)/cts/$(FLOW_TOP).odb. Only the
# final database is made first. Another stage's is read as it stands, since making it would run that stage again.
CLOCK_REPORT_DB ?= $(FLOW_FINAL)/$(FLOW_TOP).odb
CLOCK_REPORT_SDC ?= $(FLOW_SDC)

clock-report: $(filter $(FLOW_FINAL)/%,$(CLOCK_REPORT_DB)) scripts/clock_report.tcl $(FLOW_HOME)/corners.tcl
	$(call final_session,clock_report,$(FLOW_FINAL),scripts/clock_report.tcl,CLOCK_REPORT_DB=$(CLOCK_REPORT_DB) CLOCK_REPORT_SDC=$(CLOCK_REPORT_SDC))
	@grep -E '^(parasitics|FIGURE)' $(FLOW_FINAL)/logs/clock_report.log

# LEAKAGE REPORT
# Leakage of LEAKAGE_REPORT_DB at the power corner TT and at SS, one corner a session, in total, for the macros and
# by flavour and cell class, with the Vt mix. Only the final database is made first, as for the clock report.
LEAKAGE_REPORT_DB ?= $(FLOW_FINAL)/$(FLOW_TOP).odb
LEAKAGE_REPORT_ENV = LEAKAGE_REPORT_DB=$(LEAKAGE_REPORT_DB) LEAKAGE_REPORT_SDC=$(FLOW_SDC)

leakage-report: $(filter $(FLOW_FINAL)/%,$(LEAKAGE_REPORT_DB)) scripts/leakage_report.tcl $(FLOW_HOME)/corners.tcl
	$(call final_session,leakage_TT,$(FLOW_FINAL),scripts/leakage_report.tcl,$(LEAKAGE_REPORT_ENV) LEAKAGE_CORNER=TT)
	$(call final_session,leakage_SS,$(FLOW_FINAL),scripts/leakage_report.tcl,$(LEAKAGE_REPORT_ENV) LEAKAGE_CORNER=SS)
	@grep -hE '^(leakage_report|flavour|macro|LVT|RVT|SLVT|FIGURE)' $(FLOW_FINAL)/logs/leakage_TT.log $(FLOW_FINAL)/logs/leakage_SS.log

# SPARE REPORT
# The spares by type with their area and leakage, the utilization, and the farthest standard cell from a spare. It
# fails on a spare that is missing, moved, resized, connected or untied. Both grades must have the same spares.
FLOW_BASE_SPARES := build/flow/spares/spares.txt

spare-report: $(FLOW_FINAL)/$(FLOW_TOP).odb scripts/spare_report.py
	openroad -python -exit scripts/spare_report.py --odb $< --manifest $(FLOW_BUILD)/spares/spares.txt \
	  --lib-dir $(FLOW_PLATFORM_DIR)/lib/NLDM --reach $(FLOW_SPARE_REACH) > $(FLOW_FINAL)/logs/spare_report.log 2>&1; \
	  status=$$?; grep -v -E '^(OpenROAD|Features|This program|Components|\[WARNING ORD-0039)' $(FLOW_FINAL)/logs/spare_report.log; exit $$status
	$(if $(GRADE),cmp $(FLOW_BASE_SPARES) $(FLOW_BUILD)/spares/spares.txt && echo "spare-report: the spares equal the 900 MHz grade's")

# CLOCK SLEW REPORT
# Clock pin slew at TT on the final database and its extraction, the registers' worst and every SRAM clock pin
clock-slew-report: $(FLOW_FINAL)/$(FLOW_TOP).odb scripts/clock_slew_report.tcl $(FLOW_HOME)/corners.tcl
	$(call final_session,clock_slew,$(FLOW_FINAL),scripts/clock_slew_report.tcl,CLOCK_SLEW_DB=$< CLOCK_SLEW_SPEF=$(FLOW_FINAL)/$(FLOW_TOP).spef CLOCK_SLEW_SDC=$(FLOW_SDC))
	@grep -E '^(parasitics|FIGURE|worst)' $(FLOW_FINAL)/logs/clock_slew.log

# SCAN ENABLE REPORT
# Paths from scan_en and its buffer tree in the shift mode, where scan_en is free. It stops if no path is timed, and
# fails above the worst slew and fanout of a level whose placement stage owns the tree.
scan-enable-report: $(FLOW_FINAL)/$(FLOW_TOP).odb scripts/scan_enable_report.tcl $(FLOW_HOME)/corners.tcl $(FLOW_SHIFT_SDC)
	$(call final_session,scan_enable,$(FLOW_FINAL),scripts/scan_enable_report.tcl,SCAN_ENABLE_DB=$< SCAN_ENABLE_SDC=$(FLOW_SHIFT_SDC) SCAN_ENABLE_MAX_SLEW_PS=$(FLOW_SCAN_ENABLE_MAX_SLEW_PS) SCAN_ENABLE_MAX_FANOUT=$(FLOW_SCAN_ENABLE_MAX_FANOUT))
	@grep -E '^(parasitics|FIGURE|endpoint|sinks|worst|limit)' $(FLOW_FINAL)/logs/scan_enable.log

# REPEATABILITY
# Each stage runs again from the input database of the build, at the same thread count, and its DEF must equal the
# build's. make -j2 runs two stages side by side. A derivative that takes its netlist from elsewhere repeats that
# netlist's synthesis where it is made.
FLOW_REPEAT_STAGES := $(if $(FLOW_NETLIST),,synth:-:synth.tcl) floorplan:synth:floorplan.tcl macros:floorplan:macro_place.tcl \
  taps:macros:tapcell.tcl pdn:taps:pdn.tcl scan:pdn:scan_swap.tcl spares:scan:spares.tcl \
  gplace:spares:$(FLOW_GPLACE_SCRIPT) \
  stitch:gplace:scan_stitch.tcl place:stitch:$(FLOW_PLACE_SCRIPT) cts:place:$(FLOW_CTS_SCRIPT) groute:cts:global_route.tcl \
  route:groute:detail_route.tcl eco:route:eco.tcl vt:eco:vt_swap.tcl final:vt:final.tcl
FLOW_REPEAT_TARGETS := $(foreach entry,$(FLOW_REPEAT_STAGES),repeat-$(firstword $(subst :, ,$(entry))))

.PHONY: repeat-check $(FLOW_REPEAT_TARGETS)
$(FLOW_REPEAT_TARGETS): repeat-%: scripts/repeat_stage.sh scripts/def_digest.tcl
	@scripts/repeat_stage.sh $(subst :, ,$(filter $*:%,$(FLOW_REPEAT_STAGES)))

repeat-check: $(FLOW_REPEAT_TARGETS)

# ENDPOINT CLASSES
# The failing setup endpoints at SS by class. By default on global routes of the clock tree database, as the global
# route stage sees them before its repair. CLASS_STAGE=groute gives the same after that repair, CLASS_STAGE=final
# times the final database on its SPEF, and CLASS_SLACK_MAX=1e6 counts every endpoint, for each class's worst slack.
# CLASS_PATHS=1 prints the worst path of each class.
# The stage's database is read as it stands, since making it would run that stage again.
CLASS_STAGE ?= cts
CLASS_SLACK_MAX ?= 0
CLASS_PATHS ?= 0
CLASS_SPEF := $(if $(filter final,$(CLASS_STAGE)),$(FLOW_FINAL)/$(FLOW_TOP).spef)
endpoint-classes: scripts/endpoint_classes.tcl
	$(call final_session,endpoint_classes_$(CLASS_STAGE),$(FLOW_BUILD)/$(CLASS_STAGE),scripts/endpoint_classes.tcl,CLASS_DB=$(FLOW_BUILD)/$(CLASS_STAGE)/$(FLOW_TOP).odb CLASS_SPEF=$(CLASS_SPEF) CLASS_SLACK_MAX=$(CLASS_SLACK_MAX) CLASS_PATHS=$(CLASS_PATHS))
	@grep -E '^(parasitics|endpoints|class)' $(FLOW_BUILD)/$(CLASS_STAGE)/logs/endpoint_classes_$(CLASS_STAGE).log
