# Technology set-up and the memory release check

# Stages that read the kit depend on its manifest, which changes only with the kit's content.
KIT_STAMP := $(KIT)/kit.manifest

.PHONY: kit check-release check-release-cases FORCE
kit: $(KIT_STAMP)

$(KIT_STAMP): FORCE
	tclsh flow/kit_setup.tcl $(KIT)

FORCE:

check-release: $(KIT_STAMP)
	tclsh flow/check_release.tcl -kit $(KIT) $(NETLISTS)

# The check must refuse a netlist and a kit that name the withdrawn shape, and pass a clean pair.
check-release-cases: $(KIT_STAMP)
	@if tclsh flow/check_release.tcl -kit $(KIT) tests/cases/release_256x64.v; then \
	    echo "check-release-cases: the check passed a netlist with fakeram_256x64"; exit 1; fi
	@if tclsh flow/check_release.tcl -kit tests/cases/release_kit_256x64 tests/cases/release_clean.v; then \
	    echo "check-release-cases: the check passed a kit with fakeram_256x64"; exit 1; fi
	@tclsh flow/check_release.tcl -kit $(KIT) tests/cases/release_clean.v
	@echo "check-release-cases: passed"
