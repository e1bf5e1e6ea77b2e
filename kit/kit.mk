# The foundry's kit update, written from the installed kit: Liberty without
# the banned cells and wire capacitance raised on li1 to met3. Every layout
# reads it, and the banned-cell count checks its netlists.

KIT_UPDATE_DIR := build/kit_update
KIT_TEST_DIR := build/kit_test

KIT_UPDATE_INPUTS := $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95, \
                       $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(corner).lib) \
                     $(foreach rc,min nom max,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rc).calibre) \
                     $(FLOW_HOME)/platforms/sky130hd/setRC.tcl
KIT_UPDATE_KEY := $(call content_key,kit_update,kit/kit_update.py kit/banned_cells.txt $(KIT_UPDATE_INPUTS))
KIT_UPDATE_STAMP := $(KIT_UPDATE_DIR)/stamp.$(KIT_UPDATE_KEY)

# Netlists whose banned instances are counted
BANNED_NETLISTS ?= $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/final/$(LEVEL).v

.PHONY: kit-update check-kit-update test-kit-check check-banned test-banned-check

kit-update: $(KIT_UPDATE_STAMP)

$(KIT_UPDATE_STAMP):
	@mkdir -p $(KIT_UPDATE_DIR)
	@rm -f $(KIT_UPDATE_DIR)/stamp.*
	python3 kit/kit_update.py $(KIT_UPDATE_DIR)
	@touch $@

check-kit-update: kit-update
	python3 kit/kit_update.py --check $(KIT_UPDATE_DIR)

# The check must fail on one capacitance scaled by 1.11 instead of 1.10, and
# on a Liberty file that still holds the banned cells
test-kit-check: kit-update
	@rm -rf $(KIT_TEST_DIR)/figure $(KIT_TEST_DIR)/cell
	@mkdir -p $(KIT_TEST_DIR)
	cp -r $(KIT_UPDATE_DIR) $(KIT_TEST_DIR)/figure
	awk '/^Metal 2 OVER 0$$/ { table = 1 } table && /^[0-9]/ && !done { $$2 = sprintf("%g", $$2 / 1.10 * 1.11); done = 1 } { print }' \
	  $(KIT_UPDATE_DIR)/rules.openrcx.sky130A.nom.calibre > $(KIT_TEST_DIR)/figure/rules.openrcx.sky130A.nom.calibre
	@diff $(KIT_UPDATE_DIR)/rules.openrcx.sky130A.nom.calibre $(KIT_TEST_DIR)/figure/rules.openrcx.sky130A.nom.calibre || true
	@if python3 kit/kit_update.py --check $(KIT_TEST_DIR)/figure > $(KIT_TEST_DIR)/figure.log 2>&1; then \
	  echo "kit check passed a capacitance scaled by 1.11"; exit 1; \
	fi
	@grep "is not 1.10 times" $(KIT_TEST_DIR)/figure.log || { echo "kit check failed for another reason"; \
	  cat $(KIT_TEST_DIR)/figure.log; exit 1; }
	cp -r $(KIT_UPDATE_DIR) $(KIT_TEST_DIR)/cell
	cp $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(KIT_TEST_DIR)/cell/
	@if python3 kit/kit_update.py --check $(KIT_TEST_DIR)/cell > $(KIT_TEST_DIR)/cell.log 2>&1; then \
	  echo "kit check passed a Liberty file with the banned cells"; exit 1; \
	fi
	@grep "banned cells left" $(KIT_TEST_DIR)/cell.log || { echo "kit check failed for another reason"; \
	  cat $(KIT_TEST_DIR)/cell.log; exit 1; }
	@echo "kit check failed on the scaled figure and on the banned cells, as it must"

# Banned instances in the synthesized and final netlists
check-banned:
	python3 kit/count_banned.py $(BANNED_NETLISTS)

# A copy of a netlist with one two-input XOR cell turned into a banned
# three-input one must fail the count. Only the count is judged, so the
# copy need not be a working netlist.
BANNED_TEST_NETLIST ?= $(BUILD_DIR)/1_synth.v

test-banned-check:
	@mkdir -p $(KIT_TEST_DIR)
	@sed '0,/sky130_fd_sc_hd__xor2_1 /s//sky130_fd_sc_hd__xor3_1 /' $(BANNED_TEST_NETLIST) > $(KIT_TEST_DIR)/banned.v
	@cmp -s $(BANNED_TEST_NETLIST) $(KIT_TEST_DIR)/banned.v && { echo "no xor2_1 instance to turn into a banned cell"; exit 1; } || true
	@python3 kit/count_banned.py $(KIT_TEST_DIR)/banned.v > $(KIT_TEST_DIR)/banned.log 2>&1; status=$$?; \
	cat $(KIT_TEST_DIR)/banned.log; \
	if [ $$status -ne 1 ]; then echo "banned-cell count exited $$status on the doctored netlist, not 1"; exit 1; fi; \
	grep -q "^FAIL: 1 banned instances" $(KIT_TEST_DIR)/banned.log || { echo "banned-cell count failed for another reason"; exit 1; }
	@echo "banned-cell count failed on the doctored netlist, as it must"
