# PROTOCOL MODELS
MODEL_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MODEL_RUN := $(MODEL_PROJECT)/model/murphi/run.sh
MODEL_OUT := $(MODEL_PROJECT)/build/model

.PHONY: model model-tools

model-tools:
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; } \
	  || { echo "model: rumur is not installed and apt-get could not install it"; exit 1; }
	@command -v rumur > /dev/null || { echo "model: rumur is still missing after apt-get"; exit 1; }

# Each model runs on two threads and is stopped after 300 s. The seeded faults below must
# each be caught with the message given, so a check that stops biting fails the target.
model: model-tools
	rumur --version
	$(MODEL_RUN) $(MODEL_OUT) messages
	$(MODEL_RUN) $(MODEL_OUT) pipeline
	$(MODEL_RUN) $(MODEL_OUT) messages 1 "neither its own message nor its own write"
	$(MODEL_RUN) $(MODEL_OUT) messages 2 "lost its own write"
	$(MODEL_RUN) $(MODEL_OUT) messages 3 "lost its own write"
	$(MODEL_RUN) $(MODEL_OUT) messages 4 'invariant "credits are conserved" failed'
	$(MODEL_RUN) $(MODEL_OUT) messages 5 "out-of-range value into owed"
	$(MODEL_RUN) $(MODEL_OUT) messages 6 'liveness property "staging drains'
	$(MODEL_RUN) $(MODEL_OUT) messages 7 "picked out of arrival order"
	$(MODEL_RUN) $(MODEL_OUT) messages 8 'invariant "a waiting thread holds no live message" failed'
	$(MODEL_RUN) $(MODEL_OUT) messages 9 'invariant "no credits before the first enable" failed'
	$(MODEL_RUN) $(MODEL_OUT) messages 10 'invariant "outstanding credits are with the dispatcher or on the link" failed'
	$(MODEL_RUN) $(MODEL_OUT) pipeline 1 "no word from before the last wait"
	$(MODEL_RUN) $(MODEL_OUT) pipeline 2 "never overwrites the thread's own write"
	$(MODEL_RUN) $(MODEL_OUT) pipeline 3 "not-ready is the full bit"
	$(MODEL_RUN) $(MODEL_OUT) pipeline 4 "not-ready is the full bit"
	$(MODEL_RUN) $(MODEL_OUT) pipeline 5 "not-ready is the full bit"
	$(MODEL_RUN) $(MODEL_OUT) pipeline 6 "every write made by edge R+3"
