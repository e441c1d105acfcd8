# continuous integration
# make ci runs the independent parts side by side, times each one into build/ci/times.txt, and fails when any part fails

CI_DIR := build/ci
CI_PARALLEL ?= 6
CI_FUNCTION_JOBS ?= 5
CI_SLICE_CHECKS := lock,design,bench,mutants,coverage
CI_TOP_CHECKS := lock,design,bench,mutants,coverage
CI_OPENROAD := openroad -exit -no_init

# CI stops the slice at global placement, because its timing repair alone takes about 14 minutes
CI_STAGE := 3_1_global_place
CI_DATABASE := build/svc_slice/$(CI_STAGE).odb

.PHONY: ci ci-parts ci-lock ci-function-svc_slice ci-function-svc_top ci-place ci-views ci-unit-secant
.PHONY: ci-early-svc_slice ci-early-svc_top ci-scan ci-floorplan ci-bad-inputs ci-bad-placement ci-bad-constraints

define ci_timed
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); status=0; \
	  $(1) || status=$$?; \
	  echo "ci: $@ $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(CI_DIR)/times.txt; \
	  exit $$status
endef

ci:
	@mkdir -p $(CI_DIR)
	@echo "ci: started $$(date -u '+%F %T')" > $(CI_DIR)/times.txt
	@start=$$(date +%s); status=0; \
	  $(MAKE) --no-print-directory --output-sync=target -j $(CI_PARALLEL) ci-parts || status=$$?; \
	  echo "ci: all parts $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(CI_DIR)/times.txt; \
	  exit $$status

ci-parts: ci-lock ci-function-svc_slice ci-function-svc_top ci-early-svc_slice ci-early-svc_top ci-floorplan ci-bad-constraints \
  ci-unit-secant

ci-lock:
	$(call ci_timed,signoff lock)

ci-function-svc_slice:
	$(call ci_timed,signoff run signoff/svc_slice.toml --only $(CI_SLICE_CHECKS) -j $(CI_FUNCTION_JOBS) --out $(CI_DIR)/slice)

ci-function-svc_top:
	$(call ci_timed,signoff run signoff/svc_top.toml --only $(CI_TOP_CHECKS) -j $(CI_FUNCTION_JOBS) --out $(CI_DIR)/top)

# the secant loop against its model bit for bit and against exact crossings, far starts among them
ci-unit-secant:
	$(call ci_timed,{ env SECANT_BUILD=$(CI_DIR)/secant sh tests/unit/secant/run.sh > $(CI_DIR)/unit_secant.log 2>&1 || { tail -40 $(CI_DIR)/unit_secant.log; false; }; })

ci-place:
	$(call ci_timed,$(MAKE) --no-print-directory global-place-svc_slice)

# the top is synthesized against the slice's views at global placement and is not placed in CI
ci-views: ci-place
	$(call ci_timed,$(MAKE) --no-print-directory synth-svc_top VIEWS_STAGE=$(CI_STAGE))

ci-early-svc_slice: ci-place flow-srams
	$(call ci_timed,signoff run signoff/svc_slice.toml --early $(CI_DATABASE) -j 4)

ci-early-svc_top: ci-views flow-srams
	$(call ci_timed,signoff run signoff/svc_top.toml --early build/svc_top/1_synth.v -j 4)

# The chains are stitched on a copy of the globally placed slice, so that the floorplan check sees them.
CI_STITCH := $(CI_DIR)/stitch

ci-scan: ci-place
	@mkdir -p $(CI_STITCH)
	cp $(CI_DATABASE) $(CI_STITCH)/3_place.odb
	$(call ci_timed,BUILD_DIR=$(CI_STITCH) DESIGN=svc_slice THREADS=4 $(CI_OPENROAD) flow/stitch.tcl > $(CI_STITCH)/3_scan.log 2>&1)

ci-floorplan: ci-scan
	$(call ci_timed,DESIGN=svc_slice DATABASE=$(CI_STITCH)/3_scan.odb $(CI_OPENROAD) tests/checks/floorplan.tcl)

# outside ci: each damaged copy of the stitched slice must fail the floorplan check
CI_BAD_SOURCE ?= $(CI_STITCH)/3_scan.odb

ci-bad-inputs:
	@mkdir -p $(CI_DIR)
	@for damage in flip pin cell chain load enable; do \
	  SOURCE=$(CI_BAD_SOURCE) DAMAGE=$$damage OUTPUT=$(CI_DIR)/bad_$$damage.odb \
	    $(CI_OPENROAD) tests/checks/damage.tcl > $(CI_DIR)/bad_$$damage.log 2>&1 || exit 1; \
	  if DESIGN=svc_slice DATABASE=$(CI_DIR)/bad_$$damage.odb \
	    $(CI_OPENROAD) tests/checks/floorplan.tcl >> $(CI_DIR)/bad_$$damage.log 2>&1; then \
	    echo "bad input $$damage: the floorplan check passed it"; exit 1; \
	  fi; \
	  grep -h '^damage:\|^FAIL\|^FLOORPLAN' $(CI_DIR)/bad_$$damage.log; \
	done

# outside ci: each damaged copy of the globally placed slice must fail the macro and supply checks with its own finding
CI_BAD_PLACEMENT_SOURCE ?= $(CI_DATABASE)

ci-bad-placement:
	@mkdir -p $(CI_DIR)
	@for case in overlap/overlaps outside/outside supply/VDD unpowered/damage_buffer; do \
	  damage=$${case%/*}; finding=$${case#*/}; \
	  SOURCE=$(CI_BAD_PLACEMENT_SOURCE) DAMAGE=$$damage OUTPUT=$(CI_DIR)/bad_place_$$damage.odb \
	    $(CI_OPENROAD) tests/checks/damage.tcl > $(CI_DIR)/bad_place_$$damage.log 2>&1 || { tail -3 $(CI_DIR)/bad_place_$$damage.log; exit 1; }; \
	  if DATABASE=$(CI_DIR)/bad_place_$$damage.odb \
	    $(CI_OPENROAD) flow/placement_checks.tcl >> $(CI_DIR)/bad_place_$$damage.log 2>&1; then \
	    echo "bad placement $$damage: the placement checks passed it"; exit 1; \
	  fi; \
	  if ! grep -q "^placement: .*$$finding" $(CI_DIR)/bad_place_$$damage.log; then \
	    echo "bad placement $$damage: no finding on $$finding"; exit 1; \
	  fi; \
	  grep -h '^damage:\|^placement:\|^Error' $(CI_DIR)/bad_place_$$damage.log; \
	done

# global placement must stop on each copy of the slice's constraints with one query that matches nothing;
# the floorplan comes from ci-place, whose global placement reads the real constraints
CI_BAD_CONSTRAINTS := $(CI_DIR)/bad_constraints
CI_BAD_CONSTRAINTS_SOURCE ?= build/svc_slice/2_floorplan.odb

ci-bad-constraints: ci-place
	@mkdir -p $(CI_BAD_CONSTRAINTS)
	cp $(CI_BAD_CONSTRAINTS_SOURCE) $(CI_BAD_CONSTRAINTS)/2_floorplan.odb
	@for case in 'port/set_false_path -from [get_ports no_such_port]' \
	    'pin/set_max_delay 500 -through [get_pins no_such_cell/A]' \
	    'cell/set_dont_touch [get_cells no_such_cell]' \
	    'clock/set_clock_uncertainty 10 [get_clocks no_such_clock]'; do \
	  damage=$${case%%/*}; command=$${case#*/}; sdc=$(CI_BAD_CONSTRAINTS)/$$damage.sdc; \
	  { echo "source $(CURDIR)/constraints/svc_slice.func.sdc"; echo "$$command"; } > $$sdc; \
	  if BUILD_DIR=$(CI_BAD_CONSTRAINTS) DESIGN=svc_slice THREADS=4 SDC=$$sdc \
	    $(CI_OPENROAD) flow/global_place.tcl > $(CI_BAD_CONSTRAINTS)/$$damage.log 2>&1; then \
	    echo "bad constraints $$damage: global placement went on"; exit 1; \
	  fi; \
	  if ! grep -q "^constraints: .*no_such" $(CI_BAD_CONSTRAINTS)/$$damage.log; then \
	    echo "bad constraints $$damage: no finding on its query"; tail -3 $(CI_BAD_CONSTRAINTS)/$$damage.log; exit 1; \
	  fi; \
	  echo "bad constraints $$damage: $$command"; grep -h '^constraints:' $(CI_BAD_CONSTRAINTS)/$$damage.log; \
	done
