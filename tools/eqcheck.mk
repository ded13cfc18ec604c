# EQUIVALENCE OF THE LAST NETLIST WITH THE RTL

# The checker refuses a path through a symbolic link, and build/ is one, so it runs in the real folder
# with its inputs one folder below.
EQCHECK_DIR = $(shell readlink -f $(BUILD))/eqcheck
EQCHECK_NETLIST ?= $(FINAL)/seedsnipe_fec.v
EQCHECK_LIBS = $(shell tclsh flow/libraries.tcl)
EQCHECK_BOXES = fakeram7_64x256 fakeregfile_128x64

.PHONY: eqcheck
eqcheck: $(EQCHECK_DIR)/passed

# Only exit 0 passes: 1 is a difference, 2 no answer (budget_wall_s included), above that a refusal.
$(EQCHECK_DIR)/passed: $(EQCHECK_NETLIST) $(SYNTH)/seedsnipe_fec.v $(RTL) tools/eqcheck/job.yaml tools/eqcheck/without_scan_out.py
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	gatesyn ref --top seedsnipe_fec $(addprefix --lib ,$(EQCHECK_LIBS)) $(addprefix --blackbox ,$(EQCHECK_BOXES)) \
	    --remove-port scan_out --findings $(EQCHECK_DIR)/in/findings.txt -o $(EQCHECK_DIR)/in/ref.v $(RTL) \
	    > $(EQCHECK_DIR)/ref.log 2>&1
	python3 tools/eqcheck/without_scan_out.py $(EQCHECK_NETLIST) > $(EQCHECK_DIR)/in/net.v
	cp -r $(SYNTH)/stages $(EQCHECK_DIR)/in/stages
	sed -e "s|@LIBS@|$(foreach lib,$(EQCHECK_LIBS),'$(lib)',)|" -e "s|,]|]|" tools/eqcheck/job.yaml > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && /usr/bin/time -f "stage wall %e s, peak %M kB" eqcheck --config job.yaml > log.txt 2>&1
	touch $@
