# whole sign-off of the routed design, then the project's own checks on it and on the hand-off views
# a whole run needs most of the machine's memory (39 GB at its peak on 12 cores), so it runs alone
SIGNOFF_CORES ?= 12
SIGNOFF_WHOLE := $(SIGNOFF_OUT)/sra

.PHONY: signoff signoff-run signoff-checks signoff-checks-test

# every part runs, and the target fails if any part failed
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory -k signoff-checks signoff-checks-test || status=1; \
	exit $$status

# RELEASE=1 applies the release bars, under which nothing may be open, and holds the main figures to
# the committed record instead of writing it anew
signoff-run: $(SIGNOFF_FILES) $(NETLIST)
	signoff run signoff/sra.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_WHOLE) $(if $(RELEASE),--release,--record)

signoff-checks: final
	$(MAKE) --no-print-directory -k check checks-final check-sorter-latency check-spill-cases check-shares-final check-power \
		check-ir check-views check-notch

signoff-checks-test: final
	$(MAKE) --no-print-directory -k check-reset-x-test check-scan-shift-test check-bist-netlist-test \
		check-sorter-latency-test check-spill-cases-test check-shares-test check-power-test check-ir-test \
		check-views-test check-notch-test
