# Murphi checks of the crossbar protocol (outside CI)

MURPHI_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: model
model:
	bash $(MURPHI_DIR)/run.sh
