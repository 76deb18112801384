# TESTS
# make ci is the test command of the README and of continuous integration.

.PHONY: ci test-model latency latency-netlist throughput throughput-netlist fourstate reset-order function function-lane function-top

CI_STEPS := test-model latency throughput reset-order fourstate function-lane function-top ci-flow

test-model:
	cd tests && python3 -m pytest -q -p no:cacheprovider test_model.py

latency:
	tests/latency/run.sh

# The netlist is seen at the lane's ports only, beside the RTL lane.
LATENCY_NETLIST ?= build/cve_lane/final.v

latency-netlist:
	tests/latency/netlist.sh --netlist $(LATENCY_NETLIST)

# Lane cycles per page, RTL at 4 and 8 bytes and the netlist at 8
throughput:
	tests/throughput/run.sh

THROUGHPUT_NETLIST ?= build/cve_lane/final.v

throughput-netlist:
	tests/throughput/netlist.sh --netlist $(THROUGHPUT_NETLIST)

fourstate:
	tests/fourstate/run.sh

# The reset order of the lane decoder's no_distance, standing in for
# sign-off's proof of mutant 23 where that runs out of time.
reset-order:
	tests/reset_order/run.sh

# Function checks of sign-off: lock, design, bench, coverage and mutants at each level
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

# The levels run one after the other: side by side, the load can leave a
# mutant's equivalence proof undecided, and it then counts as a survivor.
function: function-lane function-top

function-lane:
	signoff run signoff/cve_lane.toml --only $(FUNCTION_CHECKS) --out build/ci/cve_lane

function-top:
	signoff run signoff/cve_top.toml --only $(FUNCTION_CHECKS) --out build/ci/cve_top

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: step $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
