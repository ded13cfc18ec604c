# BYPASS CORRECTION VECTORS AND THE BENCH ON THE 2.0 RTL

FECO_CASES = $(FECO)/cases/cores6_bypass
FECO_BAD = $(FECO)/bench_bad
FECO_BAD_RUNS = registers gaps erasures malformed short      # the runs that carry the bypass tests with +then

.PHONY: functional-eco-cases functional-eco-bench-bad

functional-eco-cases: $(FECO_SOURCES)/applied
	rm -rf $(FECO_CASES)
	mkdir -p $(FECO_CASES)
	python3 $(FECO_SOURCES)/model/gen_cases.py --cores 6 --bypass --out $(FECO_CASES)
	diff -r -x README.rst tests/cases/cores6_bypass $(FECO_CASES)

# The patched bench on rtl/ must fail in the registers run and in each run
# that carries a bypass test, and pass the other runs, so that a failure to
# build or to start is not taken for the expected one. A carrying run must
# pass its own test first, so its first ERROR line must follow the NOTE then
# line of the bypass test.
functional-eco-bench-bad: $(FECO_SOURCES)/applied
	rm -rf $(FECO_BAD)
	mkdir -p $(FECO_BAD)
	python3 -c 'import json, sys; d = json.load(open("design_c6_bypass.json")); d["files"] = ["rtl/*.v"]; \
	d["bench"]["files"] = [sys.argv[1]]; json.dump(d, sys.stdout, indent=2)' $(FECO_SOURCES)/tb/seedsnipe_fec_c6_tb.sv > $(FECO_BAD)/design.json
	sed 's#^design = .*#design = "$(FECO_BAD)/design.json"#' signoff/seedsnipe_fec_c6.toml > $(FECO_BAD)/bad.toml
	signoff run $(FECO_BAD)/bad.toml --only bench -j 2 --out $(FECO_BAD)/out > $(FECO_BAD)/signoff.log 2>&1; test $$? -eq 1
	python3 -c 'import json, sys; \
	runs = [i for i in json.load(open(sys.argv[1]))["checks"]["bench"]["items"] if i["name"].startswith("run/test=")]; \
	got = sorted(i["name"][9:].split(",")[0] for i in runs if i["status"] != "pass"); \
	want = sorted(sys.argv[2:]); \
	print("failing on rtl/:", " ".join(got)); \
	logs = {i["name"][9:]: open(sys.argv[1].replace("report.json", "bench/run." + i["name"][4:] + ".log")).read().splitlines() \
	    for i in runs if i["status"] != "pass" and ",then=" in i["name"]}; \
	errors = {name: next((line for line in lines if line.startswith("ERROR")), "") for name, lines in logs.items()}; \
	first = {name: next((line for line in lines if line.startswith(("NOTE then ", "ERROR"))), "") for name, lines in logs.items()}; \
	early = [name for name in logs if not errors[name] or not first[name].startswith("NOTE then ")]; \
	[print(name + ":", errors[name] or "no ERROR line") for name in logs]; \
	sys.exit("want exactly 12 runs, not %d" % len(runs) if len(runs) != 12 else \
	    "want exactly these failing: " + " ".join(want) if got != want else \
	    "no ERROR after the chained test in: " + " ".join(early) if early else 0)' \
	$(FECO_BAD)/out/report.json $(FECO_BAD_RUNS)
