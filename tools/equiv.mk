# ===========================================================================
# equiv.mk : eqcheck proof of the routed netlist
# ===========================================================================

EQUIV_DIR      ?= build/equiv
EQUIV_DB       ?= $(FLOW_DIR)/9_eco.odb
EQUIV_NETLIST   = $(EQUIV_DIR)/$(DESIGN_NAME)_routed
EQUIV_CPUS     ?= 8-11
EQUIV_THREADS  ?= 4
EQUIV_WALL_S   ?= 1800

EQUIV_RUN       = SYNTH_SCRIPT=$(SYNTH_SCRIPT) taskset -c $(EQUIV_CPUS) tools/equiv.sh \
                  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) --flow-netlist $(NETLIST)

.PHONY: equiv equiv-netlist equiv-fault

# ---------------------------------------------------------------------------
# Routed netlist
# ---------------------------------------------------------------------------

# Written by the router from the flow's last database, after the timing ECO.
# That database is not a prerequisite, so that a proof never starts the
# flow, and make ci runs the flow first.
equiv-netlist:
	@mkdir -p $(EQUIV_DIR)
	@test -f $(EQUIV_DB) || { echo "EQUIV FAIL: no routed database $(EQUIV_DB) (make flow)"; exit 1; }
	@echo "[equiv] netlist of $(EQUIV_DB)"
	@INPUT_DB=$(EQUIV_DB) OUTPUT=$(EQUIV_NETLIST) $(PNR_RUN) tools/equiv_netlist.tcl \
	  > $(EQUIV_DIR)/netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }

# ---------------------------------------------------------------------------
# Proof, and the same proof on a copy with one gate changed
# ---------------------------------------------------------------------------

equiv: equiv-netlist
	$(EQUIV_RUN) --netlist $(EQUIV_NETLIST)_proof.v --out $(EQUIV_DIR)/proof

equiv-fault: equiv-netlist
	$(EQUIV_RUN) --netlist $(EQUIV_NETLIST)_proof.v --out $(EQUIV_DIR)/fault --fault

# ---------------------------------------------------------------------------
# Present RTL at four lanes against the RTL of release 1.1
# ---------------------------------------------------------------------------

EQUIV_RELEASE  ?= eb178fd

.PHONY: equiv-release equiv-release-fault equiv-release-unit-fault

equiv-release:
	taskset -c $(EQUIV_CPUS) tools/equiv_release.sh --release $(EQUIV_RELEASE) --lanes 4 \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) --out $(EQUIV_DIR)/release

equiv-release-fault:
	taskset -c $(EQUIV_CPUS) tools/equiv_release.sh --release $(EQUIV_RELEASE) --lanes 4 \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) --out $(EQUIV_DIR)/release_fault --fault

# The same changed rounding constant in l1_horz alone, whose proofs take
# minutes: passes only when the proof against the release fails
equiv-release-unit-fault:
	taskset -c $(EQUIV_CPUS) tools/equiv_release.sh --release $(EQUIV_RELEASE) --top l1_horz --lanes 4 \
	  --sdc $(TRIAL_SDC) --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) --out $(EQUIV_DIR)/release_l1_horz_fault --fault

# The same proof unit by unit, for the units that take LANES, each with the
# trial constraints of a lone unit. l1_vert has an input more than release
# 1.1's (cfg_signed, read at two lanes only), which is added unread to the
# release's copy.
EQUIV_UNITS    ?= ingress l1_vert l1_horz mask lx_sched lx_vert lx_horz

.PHONY: equiv-release-units
equiv-release-units:
	@status=0; for unit in $(EQUIV_UNITS); do \
	  added=""; [ $$unit = l1_vert ] && added="--add-input cfg_signed"; \
	  taskset -c $(EQUIV_CPUS) tools/equiv_release.sh --release $(EQUIV_RELEASE) --top $$unit --lanes 4 \
	    $$added --sdc $(TRIAL_SDC) --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) --out $(EQUIV_DIR)/release_$$unit \
	    | tail -1 || status=1; \
	done; exit $$status
