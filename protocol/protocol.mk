# model checks of the slice protocol, run outside CI
MODEL_RUN := sh protocol/run.sh

MODEL_RUNS := \
	messages \
	messages-fault1 messages-fault2 messages-fault3 messages-fault4 messages-fault5 \
	pipeline pipeline-reset pipeline-deep \
	pipeline-fault1 pipeline-fault2 pipeline-fault3 pipeline-fault4 pipeline-fault5 \
	pipeline-fault6 pipeline-fault7 pipeline-fault8 pipeline-fault9

.PHONY: model $(addprefix model-,$(MODEL_RUNS))

model: $(addprefix model-,$(MODEL_RUNS))

# message model
model-messages:
	$(MODEL_RUN) messages protocol/messages.m 4 ""

# seeded faults, each of which must be found; one thread gives the shortest trace
model-messages-fault1:
	$(MODEL_RUN) messages-fault1 protocol/messages.m 1 "a response from an earlier use or session matched" FAULT=1
model-messages-fault2:
	$(MODEL_RUN) messages-fault2 protocol/messages.m 1 "a fill outlived its entry" FAULT=2
model-messages-fault3:
	$(MODEL_RUN) messages-fault3 protocol/messages.m 1 "load returned an old value" FAULT=3
model-messages-fault4:
	$(MODEL_RUN) messages-fault4 protocol/messages.m 1 "the parser dropped a current response" FAULT=4
model-messages-fault5:
	$(MODEL_RUN) messages-fault5 protocol/messages.m 1 "load returned an old value" FAULT=5

# pipeline model: the full scope at three requests, and two cuts with more requests
model-pipeline:
	$(MODEL_RUN) pipeline protocol/pipeline.m 4 ""
model-pipeline-reset:
	$(MODEL_RUN) pipeline-reset protocol/pipeline.m 4 "" REQUESTS=4 SNOOPS=0
model-pipeline-deep:
	$(MODEL_RUN) pipeline-deep protocol/pipeline.m 4 "" REQUESTS=5 SNOOPS=0 HOST_RESETS=0

model-pipeline-fault1:
	$(MODEL_RUN) pipeline-fault1 protocol/pipeline.m 1 "a tag write meets a tag read" FAULT=1 SNOOPS=0 HOST_RESETS=0
model-pipeline-fault2:
	$(MODEL_RUN) pipeline-fault2 protocol/pipeline.m 1 "a data read meets a fill's data write in one bank" FAULT=2 REQUESTS=4 SNOOPS=0 HOST_RESETS=0
model-pipeline-fault3:
	$(MODEL_RUN) pipeline-fault3 protocol/pipeline.m 1 "the free entry was given twice" FAULT=3 SNOOPS=0 HOST_RESETS=0
model-pipeline-fault4:
	$(MODEL_RUN) pipeline-fault4 protocol/pipeline.m 1 "a port cycle written without a booking" FAULT=4 SNOOPS=0 HOST_RESETS=0
model-pipeline-fault5:
	$(MODEL_RUN) pipeline-fault5 protocol/pipeline.m 1 "a hit read another line's data" FAULT=5 REQUESTS=4 SNOOPS=0 HOST_RESETS=0
model-pipeline-fault6:
	$(MODEL_RUN) pipeline-fault6 protocol/pipeline.m 1 "load returned an old value" FAULT=6 HOST_RESETS=0
model-pipeline-fault7:
	$(MODEL_RUN) pipeline-fault7 protocol/pipeline.m 1 "a waiter was lost from its list" FAULT=7 SNOOPS=0 HOST_RESETS=0
model-pipeline-fault8:
	$(MODEL_RUN) pipeline-fault8 protocol/pipeline.m 1 "a response to a request from before a host-port reset" FAULT=8 SNOOPS=0
model-pipeline-fault9:
	$(MODEL_RUN) pipeline-fault9 protocol/pipeline.m 1 "load returned an old value" FAULT=9
