# PTM workload on the gate netlist

NETLIST ?= build/ptm/final.v
NETBENCH ?= build/netbench
NETBENCH_TIMEOUT ?= 900

.PHONY: netlist-bench netlist-bench-bad

netlist-bench:
	@python3 scripts/netlist_bench.py --netlist $(NETLIST) --out $(NETBENCH) --timeout $(NETBENCH_TIMEOUT)

# Bad cases: each log names on its first line the failure that the checker must report
netlist-bench-bad:
	@mkdir -p $(NETBENCH)/cases
	@for case in tests/cases/netbench_*.log; do \
		name=$$(basename $$case .log); result=$(NETBENCH)/cases/$$name.log; \
		expect=$$(sed -n 's/^# expect: //p' $$case | head -1); \
		[ -n "$$expect" ] || { echo "netlist-bench: $$case names no expected failure"; exit 1; }; \
		python3 scripts/netlist_bench.py --log $$case > $$result 2>&1; \
		status=$$?; \
		if [ $$status -ne 0 ] && grep -qxF "$$expect" $$result; then \
			grep '^FAIL' $$result; \
			echo "netlist-bench: $$name fails as expected ($$expect)"; \
		else \
			cat $$result; echo "netlist-bench: $$name was not caught (exit $$status)"; exit 1; \
		fi; \
	done
