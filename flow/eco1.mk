# ECO 1 SETTINGS
# The ECO's RTL, model and case changes live in eco/eco1.patch and are applied to a copy of the working tree, the
# ECO root, which serves both grades. The layout patch of each grade is eco/eco1.eco or eco/eco1_1g.eco.
ECO1_DIR := build/eco1
ECO1_ROOT := $(ECO1_DIR)/root
ECO1_SOURCE_PATCH := eco/eco1.patch
ECO1_LOCK := flock $(ECO1_DIR)/root.lock
ECO1_LEVEL := $(NAME)_eco1
ECO1_CONFIG := signoff/$(ECO1_LEVEL).toml
ECO1_SYNTH := $(ECO1_ROOT)/$(FLOW_BUILD)/synth/$(FLOW_TOP).v

ECO1_LAYOUT_PATCH := eco/eco1$(GRADE_SUFFIX).eco
ECO1_LAYOUT_DIR := $(FLOW_BUILD)/metal_eco/eco1
ECO1_FINAL := $(ECO1_LAYOUT_DIR)/final
ECO1_VIEWS := $(ECO1_LAYOUT_DIR)/views
ECO1_LAYOUT := $(ECO1_FINAL)/$(FLOW_TOP).odb $(ECO1_FINAL)/$(FLOW_TOP).gds \
  $(patsubst $(FLOW_VIEWS)/%,$(ECO1_VIEWS)/%,$(FLOW_VIEW_FILES))

.PHONY: eco-root eco-synth eco-signoff eco-ci repeat-eco1

# ECO ROOT
# The signature holds the hash of every tracked file of the working tree and of the patch. It is rewritten only when
# its content changes, so the copy is made again on changed content and never on a date alone.
$(ECO1_DIR)/inputs.sha256: flow-force
	@test -f $(ECO1_SOURCE_PATCH) || { echo "eco-root: $(ECO1_SOURCE_PATCH) is missing"; exit 1; }
	@mkdir -p $(@D)
	@git ls-files --deleted > $(@D)/deleted.txt && git ls-files | grep -v -x -F -f $(@D)/deleted.txt > $(@D)/files.txt \
	  || { echo "eco-root: the ECO root is made from the tracked files of a git worktree"; exit 1; }
	@$(ECO1_LOCK) sh -c "{ xargs -d '\n' sha256sum < $(@D)/files.txt; sha256sum $(ECO1_SOURCE_PATCH); } > $@.new \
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
	@$(MAKE) -C $(ECO1_ROOT) --no-print-directory synth GRADE=$(GRADE)

eco-synth: $(ECO1_SYNTH)

# ECO SIGN-OFF
# The ECO's final database, GDS and views come from the ECO stage's rules. A file that no rule makes stops the run
# here, since eco-signoff builds no layout of its own.
$(ECO1_FINAL)/%:
	@echo "eco-signoff: no make rule builds $@, which the ECO stage of eco1 writes"; exit 1

$(ECO1_VIEWS)/%:
	@echo "eco-signoff: no make rule builds $@, which the view rules of eco1 write"; exit 1

# The run judges the copy, with the ECO's layout and the base layout as ../../ from its root. SIGNOFF_FLAGS=--record
# brings the rows of the ECO level that it wrote to the copy's runs/signoff.csv into the repository's, and leaves
# every other row as it was.
ECO1_COPY_RECORD := $(ECO1_ROOT)/runs/signoff.csv

eco-signoff: $(ECO1_SYNTH) $(ECO1_LAYOUT)
	@test -f $(FLOW_FINAL)/$(FLOW_TOP).odb || { echo "eco-signoff: the base database $(FLOW_FINAL)/$(FLOW_TOP).odb is missing"; exit 1; }
	@before=$$(sha256sum < $(ECO1_COPY_RECORD)); status=0; \
	  (cd $(ECO1_ROOT) && $(SIGNOFF) run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)) || status=$$?; \
	  if [ -n "$(filter --record,$(SIGNOFF_FLAGS))" ] && [ "$$before" != "$$(sha256sum < $(ECO1_COPY_RECORD))" ]; then \
	    awk -F, -v level=$(ECO1_LEVEL) 'NR == FNR { if ($$1 == level) rows[++count] = $$0; next } \
	      $$1 == level { if (!done) for (i = 1; i <= count; i++) print rows[i]; done = 1; next } { print } \
	      END { if (!done) for (i = 1; i <= count; i++) print rows[i] }' $(ECO1_COPY_RECORD) runs/signoff.csv \
	      > runs/signoff.csv.new && mv runs/signoff.csv.new runs/signoff.csv \
	      && echo "eco-signoff: $$(grep -c "^$(ECO1_LEVEL)," runs/signoff.csv) rows of $(ECO1_LEVEL) in runs/signoff.csv"; \
	  fi; exit $$status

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

repeat-check: repeat-eco1
