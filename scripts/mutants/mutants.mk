# Port traces of the mutant survivors, built by hand (scripts/mutants/traces.sh)
TRACE_OUT ?= $(ROOT)/build/mutant_traces
TRACE_SURVIVORS := 5 7 18 26 29

.PHONY: mutant-traces mutant-traces-fails

# prints, for each survivor and run, whether the ports differ from the design's
mutant-traces:
	bash $(ROOT)/scripts/mutants/traces.sh $(TRACE_OUT) $(TRACE_SURVIVORS) | tee $(TRACE_OUT).log

# mutant 12 (beat_valid stuck at 0) is caught by sign-off's runs, so the
# comparison must find its ports different
mutant-traces-fails:
	bash $(ROOT)/scripts/mutants/traces.sh $(TRACE_OUT)_bad 12 | tee $(TRACE_OUT)_bad.log
	@if grep -q '^MUTANT 12: ports differ' $(TRACE_OUT)_bad.log; then \
	  echo "the port comparison finds mutant 12, as it must"; \
	else \
	  echo "the port comparison did not find mutant 12"; exit 1; \
	fi
