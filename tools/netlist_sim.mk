# Gate-level simulations of the final netlist, included by the top Makefile after flow.mk

# The netlist is not a prerequisite, so these targets never start the flow. Run make final first.
FINAL_NETLIST ?= $(FLOW_RESULTS)/6_final.v
NETLIST_SIM_DIR := $(BUILD)/netlist_sim
NETLIST_SIM_THREADS ?= 4
NETLIST_SIM = $(SIM_EXE) sim +define+FUNCTIONAL -nospecify --threads $(NETLIST_SIM_THREADS) \
  --build-threads $(NETLIST_SIM_THREADS) $(REGRESS_MODELS) $$netlist

# Scan shift through every chain, on $$netlist into $$folder
# The trace and the simulation both run, so a broken chain shows in each. The simulation reads
# the traced lengths as plusargs and fails on any chain that has none.
SCAN_SHIFT_RUN = \
  test -s "$$netlist" || { echo "scan-shift: FAIL no netlist $$netlist"; exit 1; }; \
  mkdir -p $$folder; \
  rm -f $$folder/scan_chains.f $$folder/scan_shift.log; \
  start=$$SECONDS; trace=0; simulation=0; \
  python3 scripts/scan_chains.py $$netlist --models $(CELL_MODELS) \
    --arguments $$folder/scan_chains.f --order $$folder/scan_chains.txt \
    2>&1 | tee $$folder/scan_chains.log || trace=1; \
  touch $$folder/scan_chains.f; \
  $(NETLIST_SIM) tb/scan_shift_tb.sv --top scan_shift_tb -f $$folder/scan_chains.f \
    > $$folder/scan_shift.log 2>&1 || simulation=1; \
  grep -E '^(scan_shift:|SCAN SHIFT)' $$folder/scan_shift.log || true; \
  grep -q '^SCAN SHIFT PASS' $$folder/scan_shift.log || simulation=1; \
  if [ $$trace$$simulation != 00 ]; then \
    tail -3 $$folder/scan_shift.log; \
    echo "scan-shift: FAIL (trace $$trace, simulation $$simulation) after $$((SECONDS - start)) s"; exit 1; \
  fi; \
  echo "scan-shift: PASS in $$((SECONDS - start)) s"

# Unknown outputs after reset, on $$netlist into $$folder
X_CHECK_RUN = \
  test -s "$$netlist" || { echo "x-check: FAIL no netlist $$netlist"; exit 1; }; \
  mkdir -p $$folder; \
  rm -f $$folder/x_check.log; \
  start=$$SECONDS; simulation=0; \
  $(NETLIST_SIM) tb/x_check_tb.sv --top x_check_tb > $$folder/x_check.log 2>&1 || simulation=1; \
  grep -E '^(x_check:|X CHECK)' $$folder/x_check.log || true; \
  grep -q '^X CHECK PASS' $$folder/x_check.log || simulation=1; \
  if [ $$simulation != 0 ]; then \
    tail -3 $$folder/x_check.log; \
    echo "x-check: FAIL after $$((SECONDS - start)) s"; exit 1; \
  fi; \
  echo "x-check: PASS in $$((SECONDS - start)) s"

.PHONY: scan-shift x-check netlist-faults

scan-shift:
	@netlist=$(FINAL_NETLIST); folder=$(NETLIST_SIM_DIR); $(SCAN_SHIFT_RUN)

x-check:
	@netlist=$(FINAL_NETLIST); folder=$(NETLIST_SIM_DIR); $(X_CHECK_RUN)

# The same two checks on the ECO revision's netlist
ECO_NETLIST ?= $(ECO_RESULTS)/6_final.v

.PHONY: scan-shift-eco x-check-eco

scan-shift-eco:
	@netlist=$(ECO_NETLIST); folder=$(NETLIST_SIM_DIR)/eco; $(SCAN_SHIFT_RUN)

x-check-eco:
	@netlist=$(ECO_NETLIST); folder=$(NETLIST_SIM_DIR)/eco; $(X_CHECK_RUN)

# Both checks on broken copies of $$source, into $$faults
# Each copy must fail its check with the message that names its fault.
NETLIST_FAULTS := scan_skip scan_drop scan_enable scan_tied scan_clock reset_tied
NETLIST_FAULTS_RUN = \
  test -s $$source || { echo "netlist-faults: FAIL no netlist $$source"; exit 1; }; \
  python3 scripts/netlist_faults.py $$source $$faults --models $(CELL_MODELS); \
  missed=0; \
  for fault in $(NETLIST_FAULTS); do \
    netlist=$$faults/$$fault.v; folder=$$faults/$$fault; \
    case $$fault in \
      scan_skip) message='scan_chains: FAIL chain 3: fork after' ;; \
      scan_drop) message='scan_chains: FAIL 1 scan flops on no chain' ;; \
      scan_enable) message='scan_shift: chain 5 FAIL' ;; \
      scan_tied) message='scan_chains: FAIL chain 6: dead end after scan_in\[6\]' ;; \
      scan_clock) message='scan_chains: FAIL chain 7 is clocked by .*clk_core' ;; \
      reset_tied) message='x_check: control flt_frozen +x +FAIL unknown' ;; \
    esac; \
    echo "netlist-faults: $$fault"; \
    if [ $$fault = reset_tied ]; then \
      ( $(X_CHECK_RUN) ) > $$folder.log 2>&1 && status=0 || status=1; \
    else \
      ( $(SCAN_SHIFT_RUN) ) > $$folder.log 2>&1 && status=0 || status=1; \
    fi; \
    if [ $$status = 0 ]; then \
      echo "netlist-faults: $$fault MISSED, its check passed"; missed=1; \
    elif grep -E "$$message" $$folder.log; then \
      echo "netlist-faults: $$fault caught"; \
    else \
      tail -5 $$folder.log; \
      echo "netlist-faults: $$fault MISSED, its check failed without the expected message"; missed=1; \
    fi; \
  done; \
  test $$missed = 0

netlist-faults:
	@source=$(FINAL_NETLIST); faults=$(NETLIST_SIM_DIR)/faults; $(NETLIST_FAULTS_RUN)

# The same two checks on the 135 MHz level's netlist
L135_NETLIST ?= $(L135_RESULTS)/6_final.v

.PHONY: scan-shift-135 x-check-135
scan-shift-135:
	@netlist=$(L135_NETLIST); folder=$(NETLIST_SIM_DIR)/l135; $(SCAN_SHIFT_RUN)

x-check-135:
	@netlist=$(L135_NETLIST); folder=$(NETLIST_SIM_DIR)/l135; $(X_CHECK_RUN)

# The same two checks on the metal revision's netlist
M1_NETLIST ?= $(M1_RESULTS)/6_final.v

.PHONY: scan-shift-m1 x-check-m1 netlist-faults-m1
scan-shift-m1:
	@netlist=$(M1_NETLIST); folder=$(NETLIST_SIM_DIR)/m1; $(SCAN_SHIFT_RUN)

x-check-m1:
	@netlist=$(M1_NETLIST); folder=$(NETLIST_SIM_DIR)/m1; $(X_CHECK_RUN)

# Both checks on broken copies of the metal revision's netlist
netlist-faults-m1:
	@source=$(M1_NETLIST); faults=$(NETLIST_SIM_DIR)/m1/faults; $(NETLIST_FAULTS_RUN)
