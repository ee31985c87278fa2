# FLOW SETTINGS
FLOW_HOME := flow
FLOW_BUILD := build/flow$(LEVEL_SUFFIX)
FLOW_TOP := malaita_eq
FLOW_THREADS := 8
FLOW_PLATFORM_DIR := /opt/orfs/flow/platforms/asap7
FLOW_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_SDC := constraints/malaita_eq$(GRADE_SUFFIX).func.sdc
FLOW_SHIFT_SDC := constraints/malaita_eq.shift.sdc
FLOW_MACROS := fakeregfile_128x64 fakeram_256x64 fakeram7_64x256

# synthesis
FLOW_PERIOD_PS := $(if $(GRADE),1000,1111)
FLOW_SYNTH_VT := LVT RVT
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_PORT_DRIVER := BUFx2_ASAP7_75t_R
FLOW_ABC_LOAD_FF := 3.898
FLOW_TIEHI := TIEHIx1_ASAP7_75t_L H
FLOW_TIELO := TIELOx1_ASAP7_75t_L L
FLOW_MIN_BUFFER := BUFx2_ASAP7_75t_L A Y

# floorplan
FLOW_VT := LVT RVT
FLOW_SITE := asap7sc7p5t
# The outline was fixed at RTL freeze from 54% utilization at 1.3:1
FLOW_DIE_WIDTH := 182.304
FLOW_DIE_HEIGHT := 140.234
FLOW_CORE_MARGIN := 2.16
FLOW_CORE_Y_GRID := 2.16
FLOW_PIN_LAYER_H := M4
FLOW_PIN_LAYER_V := M5
FLOW_MACRO_HALO_X := 3.0
FLOW_MACRO_HALO_Y := 1.08
FLOW_BANK_CHANNEL := 10.0
FLOW_MACRO_Y_PITCH := 0.048
FLOW_TAP_CELL := TAPCELL_ASAP7_75t_L
FLOW_TAP_DISTANCE := 25
FLOW_ROW_MIN_WIDTH := 14

# scan
FLOW_SCAN_CHAINS := 16
FLOW_SCAN_MAX_LENGTH := 450
FLOW_SCAN_IN_DELAY_CELL := HB4xp67_ASAP7_75t_R
FLOW_SCAN_IN_DELAY_COUNT := 2

# spare cells
# Clusters on an 18 um grid put every row within 15 um of a cluster. Spares are RVT, like most of the logic.
FLOW_SPARE_CELLS := $(addsuffix _ASAP7_75t_R,NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 INVx2 AOI21x1 OAI21x1 AOI22x1 \
  OAI22x1 XOR2x1 XNOR2x1 AO22x1 BUFx2 BUFx4 DFFHQNx1)
FLOW_SPARE_TIE := TIELOx1_ASAP7_75t_R
FLOW_SPARE_TIE_FANOUT := 20
FLOW_SPARE_PITCH := 18
FLOW_SPARE_REACH := 15

# placement and routing
FLOW_PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDFL*
FLOW_PLACE_DENSITY := 0.60
FLOW_CELL_PAD := 1
FLOW_PORT_BUFFER := BUFx4_ASAP7_75t_L
FLOW_CLOCK_WIRE_LAYER := M5
FLOW_MIN_ROUTING_LAYER := M2
FLOW_MIN_CLOCK_LAYER := M4
FLOW_MAX_ROUTING_LAYER := M7

export FLOW_HOME FLOW_BUILD FLOW_TOP FLOW_THREADS FLOW_PLATFORM_DIR FLOW_RTL FLOW_SDC FLOW_SHIFT_SDC FLOW_MACROS
export FLOW_PERIOD_PS FLOW_SYNTH_VT FLOW_DONT_USE FLOW_PORT_DRIVER FLOW_ABC_LOAD_FF FLOW_TIEHI FLOW_TIELO FLOW_MIN_BUFFER
export FLOW_VT FLOW_SITE FLOW_DIE_WIDTH FLOW_DIE_HEIGHT FLOW_CORE_MARGIN FLOW_CORE_Y_GRID FLOW_PIN_LAYER_H FLOW_PIN_LAYER_V
export FLOW_MACRO_HALO_X FLOW_MACRO_HALO_Y FLOW_BANK_CHANNEL FLOW_MACRO_Y_PITCH FLOW_TAP_CELL FLOW_TAP_DISTANCE FLOW_ROW_MIN_WIDTH
export FLOW_SCAN_CHAINS FLOW_SCAN_MAX_LENGTH FLOW_SCAN_IN_DELAY_CELL FLOW_SCAN_IN_DELAY_COUNT
export FLOW_SPARE_CELLS FLOW_SPARE_TIE FLOW_SPARE_TIE_FANOUT FLOW_SPARE_PITCH FLOW_SPARE_REACH FLOW_PNR_DONT_USE FLOW_PLACE_DENSITY FLOW_CELL_PAD FLOW_PORT_BUFFER
export FLOW_CLOCK_WIRE_LAYER FLOW_MIN_ROUTING_LAYER FLOW_MIN_CLOCK_LAYER FLOW_MAX_ROUTING_LAYER

# Stage scripts, inputs and settings that a derivative gives its stages in place of or beside these. The released
# levels' signatures hold none of them.
FLOW_NETLIST :=
FLOW_GPLACE_SCRIPT := global_place.tcl
FLOW_PLACE_SCRIPT := detail_place.tcl
FLOW_PLACE_INPUTS :=
FLOW_PLACE_SETTINGS :=
FLOW_CTS_SCRIPT := cts.tcl
FLOW_CTS_INPUTS :=
FLOW_CTS_SETTINGS :=

# A derivative's settings come last (flow/compact_settings.mk)
ifneq ($(DERIVATIVE),)
include flow/$(DERIVATIVE)_settings.mk
endif

# TOOLS
FLOW_OPENROAD := openroad -no_init -no_splash -exit
FLOW_LOGS := $(FLOW_BUILD)/logs
# Other make runs may share the build folder, so each stage and each signature holds a lock while it writes
FLOW_LOCK := flock $(FLOW_BUILD)/flow.lock
FLOW_TIMED = $(FLOW_LOCK) /usr/bin/time -f '%e s elapsed, %M kB peak' -o $(FLOW_LOGS)/$(1).time

# The signature holds the hash of every input file and the value of every setting that a stage reads. It is rewritten
# only when its content changes, so make reruns a stage on changed content and never on a date alone.
define flow_signature
	@mkdir -p $(@D) $(FLOW_LOGS)
	@$(FLOW_LOCK) sh -c "{ sha256sum $(filter-out flow-force,$^); printf '%s\n' $(foreach name,$(1),'$(name)=$($(name))'); } > $@.new \
	  && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi"
endef

# A session that fails removes its target, which a script that writes its stage twice may already have written
define flow_openroad
	$(call FLOW_TIMED,$(1)) $(FLOW_OPENROAD) $(FLOW_HOME)/$(2) > $(FLOW_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/$(1).log; rm -f $@; exit 1; }
	@cat $(FLOW_LOGS)/$(1).time
endef

FLOW_COMMON := $(FLOW_HOME)/common.tcl
FLOW_LIB_SETTINGS := FLOW_THREADS FLOW_PLATFORM_DIR FLOW_VT FLOW_MACROS

.PHONY: flow-force synth floorplan place flow-ci
flow-force:

# SYNTHESIS
# A derivative that names FLOW_NETLIST takes that netlist as it stands. The copy is rewritten only when its content
# changes, so the floorplan's signature sees content alone.
ifeq ($(FLOW_NETLIST),)
$(FLOW_BUILD)/synth/inputs.sha256: $(FLOW_HOME)/synth.tcl $(FLOW_RTL) flow-force
	$(call flow_signature,FLOW_TOP FLOW_THREADS FLOW_PLATFORM_DIR FLOW_MACROS FLOW_PERIOD_PS FLOW_SYNTH_VT FLOW_DONT_USE FLOW_PORT_DRIVER FLOW_ABC_LOAD_FF FLOW_TIEHI FLOW_TIELO FLOW_MIN_BUFFER)

$(FLOW_BUILD)/synth/$(FLOW_TOP).v: $(FLOW_BUILD)/synth/inputs.sha256
	$(call FLOW_TIMED,synth) env FLOW_STAGE_DIR=$(@D) FLOW_LIB_DIR=$(FLOW_PLATFORM_DIR)/lib/NLDM \
	  yosys -c $(FLOW_HOME)/synth.tcl > $(FLOW_LOGS)/synth.log 2>&1 || { tail -20 $(FLOW_LOGS)/synth.log; exit 1; }
	@cat $(FLOW_LOGS)/synth.time
else
$(FLOW_BUILD)/synth/$(FLOW_TOP).v: $(FLOW_NETLIST)
	@mkdir -p $(@D)
	@cmp -s $< $@ || { cp $< $@.new && mv $@.new $@ && echo "synth: $@ is $<"; }
endif

synth: $(FLOW_BUILD)/synth/$(FLOW_TOP).v

# FLOORPLAN
$(FLOW_BUILD)/floorplan/inputs.sha256: $(FLOW_HOME)/floorplan.tcl $(FLOW_COMMON) $(FLOW_BUILD)/synth/$(FLOW_TOP).v flow-force
	$(call flow_signature,$(FLOW_LIB_SETTINGS) FLOW_SITE FLOW_DIE_WIDTH FLOW_DIE_HEIGHT FLOW_CORE_MARGIN FLOW_CORE_Y_GRID FLOW_MACRO_HALO_Y FLOW_PIN_LAYER_H FLOW_PIN_LAYER_V)

$(FLOW_BUILD)/floorplan/$(FLOW_TOP).odb: $(FLOW_BUILD)/floorplan/inputs.sha256
	$(call flow_openroad,floorplan,floorplan.tcl)

$(FLOW_BUILD)/macros/inputs.sha256: $(FLOW_HOME)/macro_place.tcl $(FLOW_COMMON) $(FLOW_BUILD)/floorplan/$(FLOW_TOP).odb flow-force
	$(call flow_signature,$(FLOW_LIB_SETTINGS) FLOW_MACRO_HALO_X FLOW_MACRO_HALO_Y FLOW_BANK_CHANNEL FLOW_MACRO_Y_PITCH)

$(FLOW_BUILD)/macros/$(FLOW_TOP).odb: $(FLOW_BUILD)/macros/inputs.sha256
	$(call flow_openroad,macros,macro_place.tcl)

$(FLOW_BUILD)/taps/inputs.sha256: $(FLOW_HOME)/tapcell.tcl $(FLOW_COMMON) $(FLOW_BUILD)/macros/$(FLOW_TOP).odb flow-force
	$(call flow_signature,$(FLOW_LIB_SETTINGS) FLOW_MACRO_HALO_X FLOW_MACRO_HALO_Y FLOW_TAP_CELL FLOW_TAP_DISTANCE FLOW_ROW_MIN_WIDTH)

$(FLOW_BUILD)/taps/$(FLOW_TOP).odb: $(FLOW_BUILD)/taps/inputs.sha256
	$(call flow_openroad,taps,tapcell.tcl)

$(FLOW_BUILD)/pdn/inputs.sha256: $(FLOW_HOME)/pdn.tcl $(FLOW_COMMON) $(FLOW_BUILD)/taps/$(FLOW_TOP).odb flow-force
	$(call flow_signature,$(FLOW_LIB_SETTINGS) FLOW_MACRO_HALO_X FLOW_MACRO_HALO_Y)

$(FLOW_BUILD)/pdn/$(FLOW_TOP).odb: $(FLOW_BUILD)/pdn/inputs.sha256
	$(call flow_openroad,pdn,pdn.tcl)

floorplan: $(FLOW_BUILD)/pdn/$(FLOW_TOP).odb

# SCAN AND PLACEMENT
$(FLOW_BUILD)/scan/inputs.sha256: $(FLOW_HOME)/scan_swap.tcl $(FLOW_COMMON) $(FLOW_BUILD)/pdn/$(FLOW_TOP).odb flow-force
	$(call flow_signature,$(FLOW_LIB_SETTINGS))

$(FLOW_BUILD)/scan/$(FLOW_TOP).odb: $(FLOW_BUILD)/scan/inputs.sha256
	$(call flow_openroad,scan,scan_swap.tcl)

# SPARE CELLS
# Placed and locked ahead of global placement, from the floorplan alone, so that both grades get them in the same places
$(FLOW_BUILD)/spares/inputs.sha256: $(FLOW_HOME)/spares.tcl $(FLOW_COMMON) $(FLOW_BUILD)/scan/$(FLOW_TOP).odb flow-force
	$(call flow_signature,$(FLOW_LIB_SETTINGS) FLOW_SPARE_CELLS FLOW_SPARE_TIE FLOW_SPARE_TIE_FANOUT FLOW_SPARE_PITCH FLOW_SPARE_REACH)

$(FLOW_BUILD)/spares/$(FLOW_TOP).odb: $(FLOW_BUILD)/spares/inputs.sha256
	$(call flow_openroad,spares,spares.tcl)

$(FLOW_BUILD)/gplace/inputs.sha256: $(FLOW_HOME)/$(FLOW_GPLACE_SCRIPT) $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_BUILD)/spares/$(FLOW_TOP).odb flow-force
	$(call flow_signature,$(FLOW_LIB_SETTINGS) FLOW_PNR_DONT_USE FLOW_CLOCK_WIRE_LAYER FLOW_MIN_ROUTING_LAYER FLOW_MIN_CLOCK_LAYER FLOW_MAX_ROUTING_LAYER FLOW_PLACE_DENSITY FLOW_CELL_PAD)

$(FLOW_BUILD)/gplace/$(FLOW_TOP).odb: $(FLOW_BUILD)/gplace/inputs.sha256
	$(call flow_openroad,gplace,$(FLOW_GPLACE_SCRIPT))

$(FLOW_BUILD)/stitch/inputs.sha256: $(FLOW_HOME)/scan_stitch.tcl $(FLOW_COMMON) $(FLOW_BUILD)/gplace/$(FLOW_TOP).odb flow-force
	$(call flow_signature,$(FLOW_LIB_SETTINGS) FLOW_SCAN_CHAINS FLOW_SCAN_MAX_LENGTH FLOW_SCAN_IN_DELAY_CELL FLOW_SCAN_IN_DELAY_COUNT)

$(FLOW_BUILD)/stitch/$(FLOW_TOP).odb: $(FLOW_BUILD)/stitch/inputs.sha256
	$(call flow_openroad,stitch,scan_stitch.tcl)

$(FLOW_BUILD)/place/inputs.sha256: $(FLOW_HOME)/$(FLOW_PLACE_SCRIPT) $(FLOW_PLACE_INPUTS) $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_BUILD)/stitch/$(FLOW_TOP).odb flow-force
	$(call flow_signature,$(FLOW_LIB_SETTINGS) FLOW_PNR_DONT_USE FLOW_CLOCK_WIRE_LAYER FLOW_MIN_ROUTING_LAYER FLOW_MIN_CLOCK_LAYER FLOW_MAX_ROUTING_LAYER FLOW_PORT_BUFFER $(FLOW_PLACE_SETTINGS))

$(FLOW_BUILD)/place/$(FLOW_TOP).odb: $(FLOW_BUILD)/place/inputs.sha256
	$(call flow_openroad,place,$(FLOW_PLACE_SCRIPT))

# PLACED TIMING
$(FLOW_BUILD)/place/timing_func.rpt: FLOW_MODE_FILE := $(FLOW_SDC)
$(FLOW_BUILD)/place/timing_shift.rpt: FLOW_MODE_FILE := $(FLOW_SHIFT_SDC)
$(FLOW_BUILD)/place/timing_%.rpt: $(FLOW_HOME)/report_place.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_SHIFT_SDC) $(FLOW_BUILD)/place/$(FLOW_TOP).odb
	@mkdir -p $(FLOW_LOGS)
	$(call FLOW_TIMED,report_$*) env FLOW_MODE=$* FLOW_MODE_SDC=$(FLOW_MODE_FILE) \
	  $(FLOW_OPENROAD) $(FLOW_HOME)/report_place.tcl > $(FLOW_LOGS)/report_$*.log 2>&1 || { tail -20 $(FLOW_LOGS)/report_$*.log; exit 1; }

place: $(FLOW_BUILD)/place/timing_func.rpt $(FLOW_BUILD)/place/timing_shift.rpt

# CHECKS
# flow-ci takes the flow through placement, then checks constraints, endpoints, macros, supplies, the floorplan and
# the chains on the placed database, which the early sign-off run also reads
FLOW_CHECK_STAGE ?= place
FLOW_CHECKED_DB := $(FLOW_BUILD)/$(FLOW_CHECK_STAGE)/$(FLOW_TOP).odb

flow-ci: $(FLOW_CHECKED_DB) $(FLOW_BUILD)/scan/$(FLOW_TOP).odb
	@mkdir -p $(FLOW_LOGS)
	for check in func:$(FLOW_SDC) flow:$(FLOW_SDC) shift:$(FLOW_SHIFT_SDC); do \
	  mode=$${check%%:*}; \
	  env FLOW_CHECK_STAGE=$(FLOW_CHECK_STAGE) FLOW_MODE=$$mode FLOW_MODE_SDC=$${check#*:} \
	    $(FLOW_OPENROAD) $(FLOW_HOME)/check_ci.tcl > $(FLOW_LOGS)/check_$$mode.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|flow-ci)' $(FLOW_LOGS)/check_$$mode.log; \
	  [ $$status -eq 0 ] || { tail -5 $(FLOW_LOGS)/check_$$mode.log; exit 1; }; \
	done
	openroad -python -exit scripts/check_floorplan.py --floorplan $(FLOW_BUILD)/scan/$(FLOW_TOP).odb \
	  --placed $(FLOW_CHECKED_DB) $(if $(filter gplace stitch,$(FLOW_CHECK_STAGE)),--unlegalized) --outline $(FLOORPLAN_OUTLINE) \
	  > $(FLOW_LOGS)/check_floorplan.log 2>&1 \
	  || { grep -E '^FAIL|Error|Traceback' $(FLOW_LOGS)/check_floorplan.log; exit 1; }
	@grep -E '^(utilization|die|check_floorplan)' $(FLOW_LOGS)/check_floorplan.log

