# continuous integration
# make ci runs the parts in order, times each one into build/ci/times.txt, and stops at the first failure

CI_DIR := build/ci
CI_JOBS ?= 4
CI_CHECKS := lock,design,bench,mutants
CI_OPENROAD := openroad -exit -no_init

.PHONY: ci ci-lock ci-function-svc_slice ci-function-svc_top ci-place ci-views ci-early ci-floorplan ci-bad-inputs

define ci_part
	@mkdir -p $(CI_DIR)
	@echo "== ci: $(1)"
	@start=$$(date +%s); status=0; \
	  $(MAKE) --no-print-directory $(2) || status=$$?; \
	  echo "ci: $(1) $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(CI_DIR)/times.txt; \
	  exit $$status
endef

ci:
	@mkdir -p $(CI_DIR)
	@echo "ci: started $$(date -u '+%F %T')" > $(CI_DIR)/times.txt
	$(call ci_part,lock,ci-lock)
	$(call ci_part,function svc_slice,ci-function-svc_slice)
	$(call ci_part,function svc_top,ci-function-svc_top)
	$(call ci_part,slice placement,ci-place)
	$(call ci_part,slice views and top synthesis,ci-views)
	$(call ci_part,early,ci-early)
	$(call ci_part,floorplan targets,ci-floorplan)

ci-lock:
	signoff lock

ci-function-svc_slice:
	signoff run signoff/svc_slice.toml --only $(CI_CHECKS) -j $(CI_JOBS) --out $(CI_DIR)/slice

ci-function-svc_top:
	signoff run signoff/svc_top.toml --only $(CI_CHECKS) -j $(CI_JOBS) --out $(CI_DIR)/top

ci-place:
	$(MAKE) --no-print-directory place-svc_slice

# the top is synthesized against the placed slice's timing views, and is not placed in CI
ci-views:
	$(MAKE) --no-print-directory views-svc_slice
	$(MAKE) --no-print-directory synth-svc_top

ci-early: flow-srams
	signoff run signoff/svc_slice.toml --early build/svc_slice/3_place.odb -j $(CI_JOBS)
	signoff run signoff/svc_top.toml --early build/svc_top/1_synth.v -j $(CI_JOBS)

ci-floorplan:
	DESIGN=svc_slice DATABASE=build/svc_slice/3_place.odb $(CI_OPENROAD) tests/checks/floorplan.tcl
	@if [ -f build/svc_top/3_place.odb ]; then \
	  echo "DESIGN=svc_top DATABASE=build/svc_top/3_place.odb $(CI_OPENROAD) tests/checks/floorplan.tcl"; \
	  DESIGN=svc_top DATABASE=build/svc_top/3_place.odb $(CI_OPENROAD) tests/checks/floorplan.tcl; \
	else \
	  echo "floorplan: svc_top skipped, it has no placed database (CI places the slice only)"; \
	fi

# outside ci: each damaged copy of the placed slice must fail the floorplan check
CI_BAD_SOURCE ?= build/svc_slice/3_place.odb

ci-bad-inputs:
	@mkdir -p $(CI_DIR)
	@for damage in flip pin cell; do \
	  SOURCE=$(CI_BAD_SOURCE) DAMAGE=$$damage OUTPUT=$(CI_DIR)/bad_$$damage.odb \
	    $(CI_OPENROAD) tests/checks/damage.tcl > $(CI_DIR)/bad_$$damage.log 2>&1 || exit 1; \
	  if DESIGN=svc_slice DATABASE=$(CI_DIR)/bad_$$damage.odb \
	    $(CI_OPENROAD) tests/checks/floorplan.tcl >> $(CI_DIR)/bad_$$damage.log 2>&1; then \
	    echo "bad input $$damage: the floorplan check passed it"; exit 1; \
	  fi; \
	  grep -h '^damage:\|^FAIL\|^FLOORPLAN' $(CI_DIR)/bad_$$damage.log; \
	done
