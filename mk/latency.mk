# Capture-to-write latency simulation

.PHONY: latency latency-fault

# Sweep adc_dco phases with jitter, a standing FIFO entry and a late synchronizer
latency:
	tests/latency/run.sh

# Add one cycle to every observed write in the worst condition, which must fail
latency-fault:
	tests/latency/run.sh --fault
