# Equivalence of a netlist with the RTL

EQUIVALENCE_CELL_LIB ?= $(KIT_UPDATE_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
EQUIVALENCE_WALL_S ?= 900
EQUIVALENCE_CLOCKS := $(shell python3 -c "import json; print(', '.join(repr(clock['port']) for clock in json.load(open('$(LEVEL_DESCRIPTION)'))['clocks']))")

# The check holds scan_en low and leaves the scan outputs out of both
# designs, since the RTL ties them low and the netlist drives them from
# the chains.
EQUIVALENCE_REMOVED_PORTS ?= scan_out

# $(call check_equivalence,NETLIST,FOLDER,VERDICT,HINTS[,RTL])
# VERDICT is "equal" for a proof of equivalence, or "different" for a test
# that must end in a proof of a difference. RTL, the level's own files
# by default, may name another release's. No answer within the budget
# (exit 2) fails either way. The tool refuses inputs in its working folder
# and paths through a link, so it runs in the real FOLDER with the inputs
# one level down.
define check_equivalence
	@rm -rf $(2)
	@mkdir -p $(2)/inputs
	@$(SYNTHESIS_TOOL) ref --top $(DESIGN) --lib $(EQUIVALENCE_CELL_LIB) --lib $(SRAM_LIB) \
	  $(addprefix --remove-port ,$(EQUIVALENCE_REMOVED_PORTS)) $(LEVEL_DEFINE_OPTIONS) --findings $(2)/inputs/reference.findings \
	  -o $(2)/inputs/reference.v $(or $(5),$(RTL_FILES)) > $(2)/reference.log 2>&1 \
	  || { tail -20 $(2)/reference.log; exit 1; }
	@cp $(1) $(2)/inputs/netlist.v
	@sed -e "s|@TOP@|$(DESIGN)|" \
	  -e "s|@LIBRARIES@|'$$(realpath $(EQUIVALENCE_CELL_LIB))', '$$(realpath $(SRAM_LIB))'|" \
	  -e "s|@CLOCKS@|$(EQUIVALENCE_CLOCKS)|" -e "s|@HINTS@|$$(realpath $(4))|" \
	  -e "s|@THREADS@|$(THREADS)|" -e "s|@WALL_S@|$(EQUIVALENCE_WALL_S)|" \
	  tools/equivalence.yaml > $(2)/job.yaml
	@cd "$$(realpath $(2))" && /usr/bin/time -f "%e s" -o time.txt $(RUN_EQUIVALENCE) job.yaml > run.log 2>&1; \
	  status=$$?; \
	  grep "Verdict" run.log | tail -1; \
	  echo "equivalence: $(1), exit $$status after `tail -1 time.txt`"; \
	  case "$(3):$$status" in \
	    equal:0) ;; \
	    different:1) echo "equivalence: the difference was found, as it must be" ;; \
	    equal:*) tail -20 run.log; exit 1 ;; \
	    *) tail -20 run.log; echo "equivalence: expected a proof of a difference"; exit 1 ;; \
	  esac
endef
