# ==============================================================================
# eco.mk
# Pass-cap change: patched tree and metal-only ECO
# ==============================================================================
# The frozen sources stay as they are. The change lives in eco/*.patch and is
# applied to a copy under build/eco/tree, from which its bench and sign-off run.

ECO_TREE    := build/eco/tree
ECO_PATCHES := eco/pass_cap.patch
ECO_SOURCES := Makefile design.json doc rtl tb model tests constraints flow scripts signoff eco
ECO_RESULTS := $(WORK)/results/ihp-sg13g2/pusch/eco
ECO_LOGS    := $(WORK)/logs/ihp-sg13g2/pusch/eco

ECO_ORFS = $(ORFS) FLOW_VARIANT=eco

.PHONY: eco-tree eco-bench eco-synth eco-db eco-final

# The copy is made afresh every time, so a patch that no longer applies stops
# the target instead of leaving a partly patched tree. No fuzz is accepted.
# The tree's build folder is the project's own, so that the configuration's
# paths reach the ECO variant's results from there.
eco-tree:
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	rsync -a --exclude build --exclude '__pycache__' $(ECO_SOURCES) $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_TREE) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	if find $(ECO_TREE) -name '*.rej' -o -name '*.orig' | grep -q .; then exit 1; fi
	ln -s ../.. $(ECO_TREE)/build

# Paths in the configuration are relative to the tree, so sign-off runs there.
eco-bench: eco-tree
	cd $(ECO_TREE) && signoff run signoff/pusch_eco.toml -j $(NUM_CORES) \
	    --only design,bench --out ../bench

# ------------------------------------------------------------------------------
# Netlist of the patched RTL
# ------------------------------------------------------------------------------
# Synthesis of the patched tree, with the frozen flow's settings, is the
# netlist that the ECO's equivalence check compares with.
eco-synth: eco-tree
	mkdir -p $(ECO_LOGS)
	cd $(ECO_TREE) && $(ECO_ORFS) do-yosys-canonicalize do-yosys

# ------------------------------------------------------------------------------
# Metal-only ECO on the frozen database
# ------------------------------------------------------------------------------
# flow/eco_pass_cap.tcl reads base/6_final.odb and writes eco/6_1_fill.odb, from
# which the final report, the stream and the metal fill follow as in the main
# flow.
eco-db: $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc
	mkdir -p $(ECO_LOGS)
	$(ECO_ORFS) run RUN_SCRIPT=flow/eco_pass_cap.tcl RUN_LOG_NAME_STEM=6_0_eco_pass_cap

eco-final: $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds
	$(PYTHON_EXE) scripts/keep_away.py --jobs $(NUM_CORES) $(ECO_RESULTS) $(ECO_RESULTS)/keep_away.txt \
	    > $(ECO_LOGS)/6_2_keep_away.log
	$(PYTHON_EXE) scripts/metal_fill.py --threads $(NUM_CORES) --keep-away $(ECO_RESULTS)/keep_away.txt \
	    $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_final.gds | tee $(ECO_LOGS)/6_3_metal_fill.log

# ------------------------------------------------------------------------------
# Sign-off of the ECO database
# ------------------------------------------------------------------------------
# The configuration's paths are the tree's, so it runs there and records its
# figures in the tree. Its rows then join the frozen design's in
# runs/signoff.csv. The lock is compared by the frozen design's sign-off and
# by CI, where a lock is present.
ECO_SIGNOFF := build/signoff/pusch_eco
ECO_NETLIST := $(ECO_RESULTS)/6_final.v
ECO_JOBS    ?= $(NUM_CORES)
STRICT_ANTENNA_ECO = $(STRICT_ANTENNA) --gds $(ECO_RESULTS)/6_final.gds \
    --odb $(ECO_RESULTS)/6_final.odb --out build/antenna_strict/eco

.PHONY: eco-build eco-signoff eco-sign eco-checks eco-record

eco-build:
	$(MAKE) --no-print-directory eco-tree
	$(MAKE) --no-print-directory eco-synth NUM_CORES=$(ECO_JOBS)
	$(MAKE) --no-print-directory eco-db NUM_CORES=$(ECO_JOBS)
	$(MAKE) --no-print-directory eco-final NUM_CORES=$(ECO_JOBS)

eco-signoff: eco-build
	$(MAKE) --no-print-directory eco-sign

eco-sign:
	status=0; \
	(cd $(ECO_TREE) && signoff run signoff/pusch_eco.toml -j $(ECO_JOBS) --record) || status=1; \
	(cd $(ECO_TREE) && signoff run signoff/pusch_eco.toml -j $(ECO_JOBS) --only power --out build/signoff/pusch_eco_pass_power \
	    -D power_from=da_pass_start_ns -D power_to=da_pass_end_ns) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# Outline, pins, macros and placement are held to the frozen design's by the
# configuration's [frozen] table, so the floorplan script is not repeated.
eco-checks:
	status=0; \
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(ECO_NETLIST) --work build/sims/eco_scan_shift || status=1; \
	$(PYTHON) scripts/reset_sim.py --netlist $(ECO_NETLIST) --work build/sims/eco_reset || status=1; \
	$(PYTHON) scripts/clock_report.py --odb $(ECO_RESULTS)/6_final.odb --sdc $(ECO_RESULTS)/6_final.sdc \
	    --spef-slow $(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	    --spef-fast $(ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	    $(CLOCK_LIMITS) --out build/clock_report/eco || status=1; \
	$(PYTHON) scripts/current_density.py --ir-dir $(ECO_SIGNOFF)/ir --odb $(ECO_RESULTS)/6_final.odb \
	    --lef $(TECH_LEF) --limit-pct 56 --out build/current_density/eco || status=1; \
	$(PYTHON) scripts/fill_timing.py --odb $(ECO_RESULTS)/6_final.odb --gds $(ECO_RESULTS)/6_final.gds \
	    --root $(ECO_TREE) --jobs 4 --out build/fill_timing/eco || status=1; \
	$(STRICT_ANTENNA_ECO) --threads $(ECO_JOBS) --reuse || status=1; \
	exit $$status

# Run once both sign-offs have recorded.
eco-record:
	test -f $(ECO_TREE)/runs/signoff.csv
	{ grep -v '^pusch_eco,' runs/signoff.csv; grep '^pusch_eco,' $(ECO_TREE)/runs/signoff.csv; } > build/signoff.csv
	mv build/signoff.csv runs/signoff.csv
