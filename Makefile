SHELL := bash
.SHELLFLAGS := -eo pipefail -c
CONFIG := signoff/lpc.toml
JOBS ?= 8

.PHONY: ci model-test function mutants xcheck signoff

# continuous integration: model tests, bench, and the flow through global placement
ci: model-test function flow-ci

model-test:
	python3 -m pytest -q model

function:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/function -j $(JOBS)

mutants:
	signoff run $(CONFIG) --only mutants,coverage --out build/signoff/mutants -j $(JOBS)

-include flow/flow.mk
-include model/murphi/model.mk

# four-state check of the control outputs after reset, and its bad case
xcheck:
	scripts/xcheck.sh
	! scripts/xcheck.sh tests/cases/xcheck_unreset_output.v > build/xcheck-bad.log
	grep -q "XCHECK FAIL" build/xcheck-bad.log
