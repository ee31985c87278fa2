# ECO 1 CHECKS AND SIGN-OFF CHAIN
# The ECO's own checks beside sign-off, and the chain that make signoff runs beside the base sign-off
ECO1_PATCH_FILE := eco/eco1$(GRADE_SUFFIX).eco
ECO1_STAGE_DIR := $(FLOW_BUILD)/metal_eco/eco1
ECO1_ENDPOINTS := $(ECO1_STAGE_DIR)/endpoints

.PHONY: eco-endpoints eco-worst-path eco-scan-sim eco-xprop eco-base-hash signoff-base signoff-eco1

# ENDPOINT SLACK
# Setup and hold at SS and FF of every endpoint behind a net that the patch names, on the base and on the ECO, each
# on its own extraction
eco-endpoints: scripts/eco_endpoints.tcl scripts/eco_endpoint_table.py $(FLOW_HOME)/corners.tcl
	@for file in $(FLOW_FINAL)/$(FLOW_TOP).odb $(FLOW_FINAL)/$(FLOW_TOP).spef $(ECO1_STAGE_DIR)/final/$(FLOW_TOP).odb \
	    $(ECO1_STAGE_DIR)/$(FLOW_TOP).spef; do \
	  test -f $$file || { echo "eco-endpoints: $$file is missing"; exit 1; }; \
	done
	$(call final_session,endpoints_before,$(ECO1_ENDPOINTS),scripts/eco_endpoints.tcl,ENDPOINT_DB=$(FLOW_FINAL)/$(FLOW_TOP).odb ENDPOINT_SPEF=$(FLOW_FINAL)/$(FLOW_TOP).spef ENDPOINT_SDC=$(FLOW_SDC) ENDPOINT_PATCH=$(ECO1_PATCH_FILE) ENDPOINT_OUT=$(ECO1_ENDPOINTS)/before.tsv)
	$(call final_session,endpoints_after,$(ECO1_ENDPOINTS),scripts/eco_endpoints.tcl,ENDPOINT_DB=$(ECO1_STAGE_DIR)/final/$(FLOW_TOP).odb ENDPOINT_SPEF=$(ECO1_STAGE_DIR)/$(FLOW_TOP).spef ENDPOINT_SDC=$(FLOW_SDC) ENDPOINT_PATCH=$(ECO1_PATCH_FILE) ENDPOINT_OUT=$(ECO1_ENDPOINTS)/after.tsv)
	@grep -h '^eco_endpoints' $(ECO1_ENDPOINTS)/logs/endpoints_before.log $(ECO1_ENDPOINTS)/logs/endpoints_after.log
	$(PYTHON) scripts/eco_endpoint_table.py --before $(ECO1_ENDPOINTS)/before.tsv --after $(ECO1_ENDPOINTS)/after.tsv \
	  --out $(ECO1_ENDPOINTS)/endpoints.tsv

# WORST PATH
# The block's worst setup path at SS after the ECO, and the same path before it, each on its own extraction, with the
# capacitance of every net on it
eco-worst-path: scripts/eco_worst_path.tcl $(FLOW_HOME)/corners.tcl
	@for file in $(FLOW_FINAL)/$(FLOW_TOP).odb $(FLOW_FINAL)/$(FLOW_TOP).spef $(ECO1_STAGE_DIR)/final/$(FLOW_TOP).odb \
	    $(ECO1_STAGE_DIR)/$(FLOW_TOP).spef; do \
	  test -f $$file || { echo "eco-worst-path: $$file is missing"; exit 1; }; \
	done
	$(call final_session,worst_path_after,$(ECO1_STAGE_DIR)/worst_path,scripts/eco_worst_path.tcl,PATH_DB=$(ECO1_STAGE_DIR)/final/$(FLOW_TOP).odb PATH_SPEF=$(ECO1_STAGE_DIR)/$(FLOW_TOP).spef PATH_SDC=$(FLOW_SDC) PATH_FROM= PATH_TO=)
	$(call final_session,worst_path_before,$(ECO1_STAGE_DIR)/worst_path,scripts/eco_worst_path.tcl,PATH_DB=$(FLOW_FINAL)/$(FLOW_TOP).odb PATH_SPEF=$(FLOW_FINAL)/$(FLOW_TOP).spef PATH_SDC=$(FLOW_SDC) \
	  PATH_FROM="$$(sed -n 's/^eco_worst_path: from \(.*\) to .*/\1/p' $(ECO1_STAGE_DIR)/worst_path/logs/worst_path_after.log)" \
	  PATH_TO="$$(sed -n 's/^eco_worst_path: from .* to \(.*\)/\1/p' $(ECO1_STAGE_DIR)/worst_path/logs/worst_path_after.log)")
	@grep -h '^eco_worst_path' $(ECO1_STAGE_DIR)/worst_path/logs/worst_path_after.log $(ECO1_STAGE_DIR)/worst_path/logs/worst_path_before.log

# SCAN AND POWER-UP
# The chains on the ECO's database, and the four-state power-up of the patched RTL in the ECO root
eco-scan-sim:
	@test -f $(ECO1_STAGE_DIR)/final/$(FLOW_TOP).odb || { echo "eco-scan-sim: the ECO database is missing"; exit 1; }
	$(PYTHON) scripts/scan_shift.py --odb $(ECO1_STAGE_DIR)/final/$(FLOW_TOP).odb --out build/scan_shift_eco1$(GRADE_SUFFIX)

eco-xprop:
	@test -f $(ECO1_ROOT)/inputs.sha256 || { echo "eco-xprop: the ECO root is missing, and make eco-root must run first"; exit 1; }
	cd $(ECO1_ROOT) && scripts/xprop_check.sh build/xprop$(GRADE_SUFFIX)

# The base final database and GDS, by hash, for comparison with the release they must equal
eco-base-hash:
	sha256sum $(FLOW_FINAL)/$(FLOW_TOP).odb $(FLOW_FINAL)/$(FLOW_TOP).gds

# SIGN-OFF CHAIN
# The ECO's layout stage, its GDS and views and the patched synthesis come first, then its sign-off and checks.
# Every check runs whatever the verdict, and any failure fails the chain.
ECO1_CHECKS := eco-spare-report eco-view-check eco-masks eco-endpoints eco-scan-sim eco-xprop eco-base-hash

signoff-eco1:
	$(MAKE) --no-print-directory metal-eco ECO_PATCH=$(ECO1_PATCH_FILE)
	$(MAKE) --no-print-directory -j1 eco-gds eco-views eco-synth
	status=0; $(MAKE) --no-print-directory -j1 eco-signoff || status=$$?; \
	  $(MAKE) --no-print-directory -j1 -k $(ECO1_CHECKS) || status=1; exit $$status
