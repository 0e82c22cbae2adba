PYTHON ?= python3
BUILD ?= ../build/model
CASES = ../tests/cases
TRACES = loop_trace.txt loop_trace_settings.txt

# numpy needs no worker threads here
export OMP_NUM_THREADS = 1
export OPENBLAS_NUM_THREADS = 1
export PYTHONDONTWRITEBYTECODE = 1

.PHONY: check check-bad traces traces-check

check:
	$(PYTHON) check_model.py

# The check must fail on settings whose peaking is known to exceed the limit,
# and on an NCO increment that wraps.
check-bad:
	! $(PYTHON) check_model.py --kp 3 --ki 8 --no-traces
	! $(PYTHON) check_model.py --wrap-nco --no-traces

traces:
	$(PYTHON) gen_traces.py --out $(CASES)

traces-check:
	mkdir -p $(BUILD)
	$(PYTHON) gen_traces.py --out $(BUILD)
	for name in $(TRACES); do cmp $(BUILD)/$$name $(CASES)/$$name || exit 1; done
