# Scan shift simulation of each level's netlist

# Netlists: the flow's final ones unless given, for example signoff's layout/final.v or a database
# (SCAN_NETLIST_slice=build/flow/slice/results/asap7/tlbi_slice/base/4_cts.odb)
SCAN_BUILD = $(CURDIR)/build/scan
SCAN_NETLIST_slice ?= build/flow/slice/results/asap7/tlbi_slice/$(FINAL_VARIANT_slice)/6_final.v
SCAN_NETLIST_root ?= build/flow/root/results/asap7/tlbi_root/$(FINAL_VARIANT_root)/6_final.v
SCAN_NETLIST_top ?= build/flow/top/results/asap7/tlbi_top/$(FINAL_VARIANT_top)/6_final.v
SCAN_THREADS ?= 2
export SCAN_THREADS

.PHONY: scan-shift scan-shift-slice scan-shift-root scan-shift-top scan-shift-cases
scan-shift: scan-shift-slice scan-shift-root scan-shift-top

scan-shift-slice:
	scripts/scan_shift.sh tlbi_slice $(SCAN_BUILD)/slice $(SCAN_NETLIST_slice)
scan-shift-root:
	scripts/scan_shift.sh tlbi_root $(SCAN_BUILD)/root $(SCAN_NETLIST_root)

# The top links the partitions' netlists, so its scan ports reach every chain
scan-shift-top:
	scripts/scan_shift.sh tlbi_top $(SCAN_BUILD)/top $(SCAN_NETLIST_top) $(SCAN_NETLIST_slice) $(SCAN_NETLIST_root)

# Broken copies of the slice's netlist, each of which the check must fail
scan-shift-cases:
	SCAN_CASES_BUILD=$(SCAN_BUILD)/cases tests/cases/scan_shift/run.sh $(SCAN_NETLIST_slice)
