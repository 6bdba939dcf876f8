# Reset ECO 1, function

ECO1_DIR := $(BUILD_DIR)/eco1

.PHONY: eco1-rtl eco1-build-link eco1-bench eco1-reset-x eco1-bench-lanes64

# Copy the frozen RTL and testbench and patch them
# The copy also gets a design.json with paths from its own root and a link to
# the test cases, so that the committed scripts in its tb/ run on it unchanged.
eco1-rtl:
	rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/tb $(ECO1_DIR)/tests $(ECO1_DIR)/design.json
	mkdir -p $(ECO1_DIR)
	cp -r rtl tb $(ECO1_DIR)/
	patch -p1 -F0 --batch --forward --no-backup-if-mismatch -d $(ECO1_DIR) -i $(CURDIR)/eco/eco1/rtl.patch
	patch -p1 -F0 --batch --forward --no-backup-if-mismatch -d $(ECO1_DIR) -i $(CURDIR)/eco/eco1/tb.patch
	sed 's#"build/eco1/#"#' eco/eco1/design.json > $(ECO1_DIR)/design.json
	ln -s $(CURDIR)/tests $(ECO1_DIR)/tests

# Check that build/eco1 is the copy
# eco/eco1/design.json and signoff/cpmd_eco1.toml name the copies under build/.
eco1-build-link:
	@if [ "$$(realpath -m build/eco1)" != "$$(realpath -m $(ECO1_DIR))" ]; then \
		echo "build/eco1 is not $(ECO1_DIR): link build to $(BUILD_DIR)"; exit 1; fi

# Sign-off groups that need only the sources
eco1-bench: eco1-rtl eco1-constraints eco1-build-link
	signoff run signoff/cpmd_eco1.toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD_DIR)/signoff-eco1-bench

# Four-state simulation after reset
eco1-reset-x: eco1-rtl
	python3 $(ECO1_DIR)/tb/run_reset_x.py --out $(ECO1_DIR)/reset_x

# Bench runs at the other lane count
eco1-bench-lanes64: eco1-rtl
	python3 $(ECO1_DIR)/tb/run_bench.py --lanes 64 --out $(ECO1_DIR)/bench_lanes
