# The foundry's kit update, written from the installed kit, and the
# banned-cell count of the netlists

ECO_KIT_DIR := build/eco_kit
ECO_TEST_DIR := build/eco_test
ECO_NETLIST ?= build/malanga_ewa_eco/final/malanga_ewa.v
FROZEN_NETLIST := build/malanga_ewa/final/malanga_ewa.v

ECO_KIT_INPUTS := $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95, \
                    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(corner).lib) \
                  $(foreach rc,min nom max,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rc).calibre) \
                  $(FLOW_HOME)/platforms/sky130hd/setRC.tcl
ECO_KIT_KEY := $(call content_key,eco_kit,eco/kit_update.py eco/banned_cells.txt $(ECO_KIT_INPUTS))

.PHONY: eco-kit check-eco-kit test-kit-check check-banned test-banned-check

eco-kit: $(ECO_KIT_DIR)/stamp.$(ECO_KIT_KEY)

$(ECO_KIT_DIR)/stamp.$(ECO_KIT_KEY):
	@mkdir -p $(ECO_KIT_DIR)
	@rm -f $(ECO_KIT_DIR)/stamp.*
	python3 eco/kit_update.py $(ECO_KIT_DIR)
	@touch $@

check-eco-kit: eco-kit
	python3 eco/kit_update.py --check $(ECO_KIT_DIR)

# The check must fail on one capacitance scaled by 1.11 instead of 1.10, and
# on a Liberty file that still holds the banned cells
test-kit-check: eco-kit
	@rm -rf $(ECO_TEST_DIR)/figure $(ECO_TEST_DIR)/cell
	@mkdir -p $(ECO_TEST_DIR)
	cp -r $(ECO_KIT_DIR) $(ECO_TEST_DIR)/figure
	awk '/^Metal 2 OVER 0$$/ { table = 1 } table && /^[0-9]/ && !done { $$2 = sprintf("%g", $$2 / 1.10 * 1.11); done = 1 } { print }' \
	  $(ECO_KIT_DIR)/rules.openrcx.sky130A.nom.calibre > $(ECO_TEST_DIR)/figure/rules.openrcx.sky130A.nom.calibre
	@diff $(ECO_KIT_DIR)/rules.openrcx.sky130A.nom.calibre $(ECO_TEST_DIR)/figure/rules.openrcx.sky130A.nom.calibre || true
	@if python3 eco/kit_update.py --check $(ECO_TEST_DIR)/figure > $(ECO_TEST_DIR)/figure.log 2>&1; then \
	  echo "kit check passed a capacitance scaled by 1.11"; exit 1; \
	fi
	@grep "is not 1.10 times" $(ECO_TEST_DIR)/figure.log || { echo "kit check failed for another reason"; \
	  cat $(ECO_TEST_DIR)/figure.log; exit 1; }
	cp -r $(ECO_KIT_DIR) $(ECO_TEST_DIR)/cell
	cp $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(ECO_TEST_DIR)/cell/
	@if python3 eco/kit_update.py --check $(ECO_TEST_DIR)/cell > $(ECO_TEST_DIR)/cell.log 2>&1; then \
	  echo "kit check passed a Liberty file with the banned cells"; exit 1; \
	fi
	@grep "banned cells left" $(ECO_TEST_DIR)/cell.log || { echo "kit check failed for another reason"; \
	  cat $(ECO_TEST_DIR)/cell.log; exit 1; }
	@echo "kit check failed on the scaled figure and on the banned cells, as it must"

# Banned instances in the ECO netlist
check-banned:
	python3 eco/count_banned.py $(ECO_NETLIST)

# The frozen netlist has banned instances, so the count must fail on it
test-banned-check:
	@mkdir -p $(ECO_TEST_DIR)
	@python3 eco/count_banned.py $(FROZEN_NETLIST) > $(ECO_TEST_DIR)/banned.log 2>&1; status=$$?; \
	cat $(ECO_TEST_DIR)/banned.log; \
	if [ $$status -ne 1 ]; then echo "banned-cell count exited $$status on the frozen netlist, not 1"; exit 1; fi; \
	grep -q "^FAIL: [1-9][0-9]* banned instances" $(ECO_TEST_DIR)/banned.log || { echo "banned-cell count failed for another reason"; exit 1; }
	@echo "banned-cell count failed on the frozen netlist, as it must"
