MODEL_TEST_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MODEL_TEST_ROOT := $(abspath $(MODEL_TEST_DIR)/../..)
MODEL_TEST_BUILD ?= $(MODEL_TEST_ROOT)/build/model-test

model-test:
	verilator --binary --timing -j 4 --Mdir $(MODEL_TEST_BUILD) --top-module model_test -o model_test \
	  $(MODEL_TEST_ROOT)/model/ilf_model_pkg.sv $(MODEL_TEST_DIR)/model_test.sv
	$(MODEL_TEST_BUILD)/model_test

.PHONY: model-test
