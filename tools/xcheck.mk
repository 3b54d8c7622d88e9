xcheck:
	poppy sim $(RTL_FILES) $(MODEL_FILES) tests/reset_xcheck_tb.sv --top reset_xcheck_tb -G WINDOW_DEPTH=$(WINDOW_DEPTH) --seed 1
