# ECO 1 SETTINGS
# The ECO's RTL, model and case changes live in eco/eco1.patch and are applied to a copy of the working tree, the
# ECO root, which serves both grades. The layout patch of each grade is eco/eco1.eco or eco/eco1_1g.eco.
ECO1_DIR := build/eco1
ECO1_ROOT := $(ECO1_DIR)/root
ECO1_SOURCE_PATCH := eco/eco1.patch
ECO1_LOCK := flock $(ECO1_DIR)/root.lock
ECO1_LEVEL := $(NAME)_eco1
ECO1_CONFIG := signoff/$(ECO1_LEVEL).toml
# The derivative's netlist is the 900 MHz one, so the copy's build folder is named by the grade alone
ECO1_SYNTH := $(ECO1_ROOT)/build/flow$(GRADE_SUFFIX)/synth/$(FLOW_TOP).v

ECO1_LAYOUT_PATCH := eco/eco1$(GRADE_SUFFIX).eco
ECO1_LAYOUT_DIR := $(FLOW_BUILD)/metal_eco/eco1
ECO1_FINAL := $(ECO1_LAYOUT_DIR)/final
ECO1_VIEWS := $(ECO1_LAYOUT_DIR)/views
ECO1_LAYOUT := $(ECO1_FINAL)/$(FLOW_TOP).odb $(ECO1_FINAL)/$(FLOW_TOP).gds \
  $(patsubst $(FLOW_VIEWS)/%,$(ECO1_VIEWS)/%,$(FLOW_VIEW_FILES))

.PHONY: eco-root eco-synth eco-signoff eco-record eco-ci repeat-eco1

# ECO ROOT
# The signature holds the hash of every tracked file of the working tree and of the patch. It is rewritten only when
# its content changes, so the copy is made again on changed content and never on a date alone. runs/signoff.csv is
# left out, since a recording sign-off of one grade writes it while the other grade's chain still uses the copy.
$(ECO1_DIR)/inputs.sha256: flow-force
	@test -f $(ECO1_SOURCE_PATCH) || { echo "eco-root: $(ECO1_SOURCE_PATCH) is missing"; exit 1; }
	@mkdir -p $(@D)
	@git ls-files --deleted > $(@D)/deleted.txt && git ls-files | grep -v -x -F -f $(@D)/deleted.txt > $(@D)/files.txt \
	  || { echo "eco-root: the ECO root is made from the tracked files of a git worktree"; exit 1; }
	@$(ECO1_LOCK) sh -c "{ grep -v -x -F runs/signoff.csv $(@D)/files.txt | xargs -r -d '\n' sha256sum; sha256sum $(ECO1_SOURCE_PATCH); } > $@.new \
	  && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi"

# The copy holds its signature once its model tests have passed. A second make that waited for the lock finds the
# copy made and leaves it.
$(ECO1_ROOT)/inputs.sha256: $(ECO1_DIR)/inputs.sha256 scripts/eco_root.sh
	@$(ECO1_LOCK) sh -c "if cmp -s $< $@; then touch $@; else rm -f $@ && \
	  PYTHON=$(PYTHON) scripts/eco_root.sh $(ECO1_SOURCE_PATCH) $(ECO1_DIR)/files.txt $(ECO1_ROOT) $(ECO1_DIR)/logs \
	  && cp $< $@; fi"

eco-root: $(ECO1_ROOT)/inputs.sha256

# ECO SYNTHESIS
# The copy's own make runs the unchanged synthesis script on the patched RTL
$(ECO1_SYNTH): $(ECO1_ROOT)/inputs.sha256 flow-force
	@$(MAKE) -C $(ECO1_ROOT) --no-print-directory synth GRADE=$(GRADE) DERIVATIVE=

eco-synth: $(ECO1_SYNTH)

# ECO SIGN-OFF
# The ECO's final database, GDS and views come from the ECO stage's rules. A file that no rule makes stops the run
# here, since eco-signoff builds no layout of its own.
$(ECO1_FINAL)/%:
	@echo "eco-signoff: no make rule builds $@, which the ECO stage of eco1 writes"; exit 1

$(ECO1_VIEWS)/%:
	@echo "eco-signoff: no make rule builds $@, which the view rules of eco1 write"; exit 1

# The run judges the copy, with the ECO's layout and the base layout as ../../ from its root. SIGNOFF_FLAGS=--record
# then brings the ECO level's rows of the copy's runs/signoff.csv into the repository's, whatever the verdict. The
# run's status goes through a file, since make -n runs every line that calls make.
ECO1_STATUS := $(ECO1_DIR)/$(ECO1_LEVEL).status

eco-signoff: $(ECO1_LAYOUT) $(ECO1_SYNTH)
	@test -f $(FLOW_FINAL)/$(FLOW_TOP).odb || { echo "eco-signoff: the base database $(FLOW_FINAL)/$(FLOW_TOP).odb is missing"; exit 1; }
	(cd $(ECO1_ROOT) && $(SIGNOFF) run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)); echo $$? > $(ECO1_STATUS)
	$(if $(filter --record,$(SIGNOFF_FLAGS)),@$(MAKE) --no-print-directory eco-record)
	@exit $$(cat $(ECO1_STATUS))

# The ECO level's rows replace the repository's, sorted by level as the sign-off writes them, and the merge stops if
# any other row would change
ECO1_COPY_RECORD := $(ECO1_ROOT)/runs/signoff.csv

eco-record:
	@test -f $(ECO1_COPY_RECORD) || { echo "eco-record: $(ECO1_COPY_RECORD) is missing"; exit 1; }
	@{ head -n 1 runs/signoff.csv; { tail -n +2 runs/signoff.csv | grep -v "^$(ECO1_LEVEL),"; \
	  grep "^$(ECO1_LEVEL)," $(ECO1_COPY_RECORD); } | LC_ALL=C sort -s -t, -k1,1; } > runs/signoff.csv.new
	@if ! cmp -s <(grep -v "^$(ECO1_LEVEL)," runs/signoff.csv) <(grep -v "^$(ECO1_LEVEL)," runs/signoff.csv.new); then \
	  echo "eco-record: the merge would change rows of other levels, and runs/signoff.csv is left as it was"; \
	  rm runs/signoff.csv.new; exit 1; fi
	@mv runs/signoff.csv.new runs/signoff.csv
	@echo "eco-record: $$(grep -c "^$(ECO1_LEVEL)," runs/signoff.csv) rows of $(ECO1_LEVEL) in runs/signoff.csv"

# CI
# Design and bench of both ECO levels in the copy, which need no layout
eco-ci: $(ECO1_ROOT)/inputs.sha256
	cd $(ECO1_ROOT) && $(SIGNOFF) run signoff/malaita_eq_eco1.toml -j $(CI_SIGNOFF_JOBS) --only design,bench \
	  --out build/signoff/ci_eco1
	cd $(ECO1_ROOT) && $(SIGNOFF) run signoff/malaita_eq_1g_eco1.toml -j $(CI_SIGNOFF_JOBS) --only design,bench \
	  --out build/signoff/ci_1g_eco1

# REPEATABILITY
# The ECO stage runs again from the start database that it copied, with the same patch and settings, in a folder of
# its own, and its final DEF must equal the ECO's
ECO1_REPEAT_DIR := $(FLOW_BUILD)/repeat/metal_eco_eco1

repeat-eco1:
	@for file in $(ECO1_LAYOUT_DIR)/start/$(FLOW_TOP).odb $(ECO1_FINAL)/$(FLOW_TOP).def; do \
	  test -f $$file || { echo "repeat-eco1: $$file is missing, and make metal-eco must run first"; exit 1; }; \
	done
	rm -rf $(ECO1_REPEAT_DIR)
	@$(MAKE) --no-print-directory ECO_PATCH=$(ECO1_LAYOUT_PATCH) ECO_DIR=$(ECO1_REPEAT_DIR) \
	  ECO_START=$(ECO1_LAYOUT_DIR)/start/$(FLOW_TOP).odb $(ECO1_REPEAT_DIR)/final/$(FLOW_TOP).odb
	@first=$$(sha256sum < $(ECO1_FINAL)/$(FLOW_TOP).def | cut -d' ' -f1); \
	  second=$$(sha256sum < $(ECO1_REPEAT_DIR)/final/$(FLOW_TOP).def | cut -d' ' -f1); \
	  if [ "$$first" != "$$second" ]; then echo "repeat-eco1: FAIL, the second run differs ($$first against $$second)"; exit 1; fi; \
	  echo "repeat-eco1: same output, sha256 $$first"

ifeq ($(DERIVATIVE),)
repeat-check: repeat-eco1
endif
