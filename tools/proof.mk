# EQUIVALENCE OF THE NETLISTS WITH THE RTL

# The checker refuses a path through a symbolic link, and build/ is one, so it runs in the real folder
# with its inputs one folder below.
EQCHECK_DIR = $(shell readlink -f $(BUILD))/eqcheck
PROOF_NETLIST ?= $(FINAL)/seedsnipe_fec.v
PROOF_SYNTH ?= $(SYNTH)
PROOF_RTL ?= $(RTL)
EQCHECK_LIBS = $(shell tclsh flow/libraries.tcl)
EQCHECK_BOXES = fakeram7_64x256 fakeregfile_128x64
EQCHECK_CHANGED_GATE = u_crossbar.
EQCHECK_JOB = tools/eqcheck/job.yaml tools/eqcheck/without_scan_out.py

.PHONY: proof proof-changed-gate equivalence
proof: $(EQCHECK_DIR)/synth/passed $(EQCHECK_DIR)/netlist/passed
equivalence: proof proof-changed-gate

# REFERENCE
$(EQCHECK_DIR)/ref/ref.v: $(PROOF_RTL)
	@mkdir -p $(dir $@)
	gatesyn ref --top seedsnipe_fec $(if $(filter-out 3,$(CORES)),-D FEC_CORES=$(CORES)) $(addprefix --lib ,$(EQCHECK_LIBS)) $(addprefix --blackbox ,$(EQCHECK_BOXES)) \
	    --remove-port scan_out --findings $(dir $@)findings.txt -o $@ $(PROOF_RTL) > $(dir $@)ref.log 2>&1

# $(1) run folder, $(2) netlist, $(3) wall budget in s
define eqcheck_prepare
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(EQCHECK_DIR)/ref/ref.v $(EQCHECK_DIR)/ref/ref.v.boxes $(1)/in/
	python3 tools/eqcheck/without_scan_out.py $(2) > $(1)/in/net.v
	cp -r $(PROOF_SYNTH)/stages $(1)/in/stages
	sed -e "s|@LIBS@|$(foreach lib,$(EQCHECK_LIBS),'$(lib)',)|" -e "s|,]|]|" -e "s|@BUDGET@|$(3)|" tools/eqcheck/job.yaml > $(1)/job.yaml
endef

eqcheck_run = cd $(1) && /usr/bin/time -f "stage wall %e s, peak %M kB" eqcheck --config job.yaml > log.txt 2>&1

# PROOFS
# Only exit 0 passes: 1 is a difference, 2 no answer (budget_wall_s included), above that a refusal.
$(EQCHECK_DIR)/synth/passed: $(PROOF_SYNTH)/seedsnipe_fec.v $(EQCHECK_DIR)/ref/ref.v $(EQCHECK_JOB)
	$(call eqcheck_prepare,$(dir $@),$<,600)
	$(call eqcheck_run,$(dir $@))
	grep -q 'Verdict: EQUIVALENT (exit 0)' $(dir $@)log.txt
	touch $@

$(EQCHECK_DIR)/netlist/passed: $(PROOF_NETLIST) $(PROOF_SYNTH)/seedsnipe_fec.v $(EQCHECK_DIR)/ref/ref.v $(EQCHECK_JOB)
	$(call eqcheck_prepare,$(dir $@),$<,600)
	$(call eqcheck_run,$(dir $@))
	grep -q 'Verdict: EQUIVALENT (exit 0)' $(dir $@)log.txt
	touch $@

# CHANGED GATE
# A copy of the netlist with one gate of the crossbar swapped for another function must end in a
# difference (exit 1). No answer (exit 2) fails here as well, because it would not show that the
# proof sees a fault. The difference takes about 9 minutes to find at CORES = 3 and 13 at CORES = 6
# (798 s), hence the longer budget. The first gate of the register block, used before, gave no answer
# within 900 s on the 1.2 netlist.
proof-changed-gate: $(PROOF_NETLIST) $(SYNTH)/seedsnipe_fec.v $(EQCHECK_DIR)/ref/ref.v $(EQCHECK_JOB) \
    tools/eqcheck/change_gate.py
	@mkdir -p $(EQCHECK_DIR)
	python3 tools/eqcheck/change_gate.py $< $(EQCHECK_CHANGED_GATE) > $(EQCHECK_DIR)/changed_gate.v
	$(call eqcheck_prepare,$(EQCHECK_DIR)/changed_gate,$(EQCHECK_DIR)/changed_gate.v,1500)
	$(call eqcheck_run,$(EQCHECK_DIR)/changed_gate); test $$? -eq 1
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQCHECK_DIR)/changed_gate/log.txt
