# Protocol models of the load queue

BUILD ?= $(abspath $(CURDIR)/../build/model)
THREADS ?= 2
LIMIT ?= 300
export BUILD THREADS LIMIT

# Constant settings, for example PIPELINE_SET="RETIRE_WINDOW=7"
MESSAGES_SET ?=
PIPELINE_SET ?=

# Deliberately wrong variants, each of which must be caught
MESSAGES_WRONG := VARIANT=1 VARIANT=2 VARIANT=3 VARIANT=4 VARIANT=5
PIPELINE_WRONG := VARIANT=1 VARIANT=2 VARIANT=3 VARIANT=5 RETIRE_WINDOW=6 FLUSH_WINDOW=1 REPORT_BOUND=7

.PHONY: model model-messages model-pipeline model-wrong

model: model-messages model-pipeline

model-messages:
	sh check_model.sh lq_messages pass $(MESSAGES_SET)

model-pipeline:
	sh check_model.sh lq_pipeline pass $(PIPELINE_SET)

# Allow the wrong variants longer, since the deepest counterexample takes about 250 s
model-wrong: LIMIT = 600
model-wrong:
	for setting in $(MESSAGES_WRONG); do sh check_model.sh lq_messages fail $$setting || exit 1; done
	for setting in $(PIPELINE_WRONG); do sh check_model.sh lq_pipeline fail $$setting || exit 1; done
