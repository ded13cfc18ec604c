# SIGN-OFF RUN
# The design is built from its sources to GDS and the hand-off views, then judged by the sign-off
# command and by the project's own checks of the targets that the command does not measure. Every
# check runs even when an earlier one fails, and the target fails at the end if any did.

SIGNOFF_RUN = $(BUILD)/signoff/run
SIGNOFF_JOBS = 4
OWN_CHECKS = check-floorplan check-chains scan-shift xprop xprop-bad targets targets-bad clock-tree clock-tree-bad \
    power-sources-check views-check views-check-bad latency-cores latency-cores-bad

.PHONY: signoff signoff-command own-checks power-sources power-sources-check

signoff:
	$(MAKE) views
	status=0; \
	$(MAKE) signoff-command || status=1; \
	$(MAKE) -k own-checks SCAN_SHIFT_DB=$(FINAL)/seedsnipe_fec.odb POWER_SPEF=$(VIEWS)/seedsnipe_fec_slow.spef || status=1; \
	exit $$status

# RELEASE RUN
# Every released level from one checkout, one after the other because each whole run takes most of
# the memory: seedsnipe_fec at CORES = 3, then the CORES = 6 layout with the functional ECO of
# release 2.1 on it (seedsnipe_fec_c6_bypass). Both run to the end, and the target fails if either did.
.PHONY: release
release:
	status=0; \
	$(MAKE) CORES=3 signoff || status=1; \
	$(MAKE) CORES=6 functional-eco-signoff || status=1; \
	exit $$status

# A whole run needs about 40 GB at this size, so it takes four jobs. With SIGNOFF_RECORD=--record
# it writes its figures to runs/signoff.csv. Without it, the record check compares the run's figures
# with that file, as a release run must.
SIGNOFF_RECORD ?=

signoff-command:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_RUN)

own-checks: $(OWN_CHECKS)

# Supply feed points of the bump grid, written from the final layout. The committed file must be
# the one that the final layout gives.
power-sources: $(FINAL)/seedsnipe_fec.def flow/power_sources.py
	python3 flow/power_sources.py $< signoff/$(LEVEL).sources.toml

power-sources-check: $(FINAL)/seedsnipe_fec.def flow/power_sources.py
	@mkdir -p $(BUILD)/signoff
	python3 flow/power_sources.py $< $(BUILD)/signoff/sources.toml
	cmp $(BUILD)/signoff/sources.toml signoff/$(LEVEL).sources.toml

# Maps of the static drop of each rail from the voltage files of the last whole sign-off run,
# written by flow/ir_map.py.
.PHONY: ir-map
ir-map:
	python3 flow/ir_map.py $(SIGNOFF_RUN)/ir/VDD.voltage.csv doc/images/ir_vdd.png --supply 0.7
	python3 flow/ir_map.py $(SIGNOFF_RUN)/ir/VSS.voltage.csv doc/images/ir_vss.png --supply 0.7 --ground

# Layout picture of the final design for the README, written by flow/picture.py.
.PHONY: picture
picture: $(FINAL)/seedsnipe_fec.def flow/picture.py
	python3 flow/picture.py $< doc/images/layout.png \
	    --macro-lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
	    --macro-lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
