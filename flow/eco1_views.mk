# ECO VIEW SETTINGS
# GDS, views and checks of the metal-only ECO in $(FLOW_BUILD)/metal_eco/$(ECO_LAYOUT), whose final database only the
# ECO stage writes. ECO_LAYOUT_PATCH is the layout patch that the stage applied there.
ECO_LAYOUT ?= eco1
ECO_LAYOUT_DIR := $(FLOW_BUILD)/metal_eco/$(ECO_LAYOUT)
ECO_LAYOUT_FINAL := $(ECO_LAYOUT_DIR)/final/$(FLOW_TOP)
ECO_LAYOUT_PATCH ?= eco/$(ECO_LAYOUT)$(GRADE_SUFFIX).eco
# ECO 1 drives dout_llr[1] from the constant net of dout_llr[0]
ECO_CONSTANT_OUTPUTS ?= dout_llr[0] dout_llr[1]
ECO_MASK_THREADS ?= 2

.PHONY: eco-gds eco-views eco-view-check eco-masks eco-spare-report

# The final stage's GDS, view and view-check rules run in a make whose build folder is the ECO's folder, since
# views.tcl and the flat timing of the view check read $(FLOW_BUILD)/final and write $(FLOW_BUILD)/views. That make
# gives the final stage's rule a target name that no rule asks for, so that it can never rebuild the ECO's database.
ECO_LAYOUT_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_LAYOUT_DIR) FLOW_FINAL_FILES=eco-final-stage-disabled \
  ECO_PATCH=

define eco_layout_database
	@for file in $(ECO_LAYOUT_FINAL).odb $(ECO_LAYOUT_FINAL).def; do \
	  test -f $$file || { echo "$@: $$file is missing; make metal-eco writes it, and no other stage may"; exit 1; }; \
	done
endef

# GDS AND VIEWS
eco-gds:
	$(eco_layout_database)
	@+$(ECO_LAYOUT_MAKE) gds

eco-views:
	$(eco_layout_database)
	@+$(ECO_LAYOUT_MAKE) views

# VIEW CHECK
# The checks of make view-check, with the ECO's constant outputs. The 1 GHz ECO's abstract is held to the 900 MHz
# ECO's, as the base grades' are. Each ECO's abstract must also equal its grade's released one, since pins and outline
# are frozen and the abstract obstructs the whole outline on every layer that the block occupies.
ECO_LAYOUT_BASE_LEF := build/flow/metal_eco/$(ECO_LAYOUT)/views/$(FLOW_TOP).lef
ECO_RELEASED_LEF := $(FLOW_BUILD)/views/$(FLOW_TOP).lef

eco-view-check:
	$(eco_layout_database)
	@+env VIEWS_CONSTANT_OUTPUTS='$(ECO_CONSTANT_OUTPUTS)' $(ECO_LAYOUT_MAKE) FLOW_BASE_LEF=$(ECO_LAYOUT_BASE_LEF) FLOW_BASE_VIEWS=eco-views view-check
	@test -f $(ECO_RELEASED_LEF) || { echo "eco-view-check: $(ECO_RELEASED_LEF) is missing and make views must run first"; exit 1; }
	cmp $(ECO_RELEASED_LEF) $(ECO_LAYOUT_DIR)/views/$(FLOW_TOP).lef && echo "eco-view-check: the abstract equals the released one"

# MASKS
# The ECO's GDS against the grade's released GDS, layer by layer, with any difference below M1 failing. The released
# GDS is read as it stands, since making it could run the final stage again.
ECO_MASK_REPORT := $(ECO_LAYOUT_DIR)/masks.rpt

eco-masks: eco-gds scripts/compare_masks.py
	@test -f $(FLOW_FINAL)/$(FLOW_TOP).gds || { echo "eco-masks: $(FLOW_FINAL)/$(FLOW_TOP).gds is missing and make gds must run first"; exit 1; }
	@/usr/bin/time -f '%e s elapsed, %M kB peak' -o $(ECO_LAYOUT_DIR)/logs/masks.time \
	  $(FLOW_PYTHON) scripts/compare_masks.py --base $(FLOW_FINAL)/$(FLOW_TOP).gds --eco $(ECO_LAYOUT_FINAL).gds \
	  --lyp $(FLOW_PLATFORM_DIR)/KLayout/asap7.lyp --lyt $(FLOW_PLATFORM_DIR)/KLayout/asap7.lyt --threads $(ECO_MASK_THREADS) \
	  > $(ECO_MASK_REPORT) 2>&1; \
	  status=$$?; grep -E '^(DIFFERS|FAIL|FIGURE|compare_masks)' $(ECO_MASK_REPORT); \
	  [ $$status -eq 0 ] || { tail -3 $(ECO_MASK_REPORT); exit $$status; }
	@cat $(ECO_LAYOUT_DIR)/logs/masks.time

# SPARE REPORT
# The spare report on the ECO's final database, told which spares the patch uses. The patch must be the one that the
# ECO stage applied, whose hash the stage's signature holds.
eco-spare-report: scripts/spare_report.py
	$(eco_layout_database)
	@test -f $(ECO_LAYOUT_PATCH) || { echo "eco-spare-report: no patch $(ECO_LAYOUT_PATCH)"; exit 1; }
	@grep -qs "^$$(sha256sum < $(ECO_LAYOUT_PATCH) | cut -c1-64) " $(ECO_LAYOUT_DIR)/inputs.sha256 \
	  || { echo "eco-spare-report: $(ECO_LAYOUT_DIR) was not made with $(ECO_LAYOUT_PATCH) as it stands"; exit 1; }
	openroad -python -exit scripts/spare_report.py --odb $(ECO_LAYOUT_FINAL).odb --manifest $(FLOW_BUILD)/spares/spares.txt \
	  --lib-dir $(FLOW_PLATFORM_DIR)/lib/NLDM --reach $(FLOW_SPARE_REACH) --patch $(ECO_LAYOUT_PATCH) \
	  > $(ECO_LAYOUT_DIR)/logs/spare_report.log 2>&1; \
	  status=$$?; grep -v -E '^(OpenROAD|Features|This program|Components|\[WARNING ORD-0039)' $(ECO_LAYOUT_DIR)/logs/spare_report.log; exit $$status
