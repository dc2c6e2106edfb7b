BUILD ?= build
MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 2

.PHONY: model model-broken

# model, run name and the sed script for the run's constants
# leave states unpacked, which takes more memory but cuts the bank run by about a fifth
define model_verifier
@mkdir -p $(MODEL_DIR)
@sed -e '$(3)' model/$(1).m > $(MODEL_DIR)/$(2).m
@rumur --quiet --threads $(or $(4),$(MODEL_THREADS)) --pack-state off $(MODEL_DIR)/$(2).m --output $(MODEL_DIR)/$(2).c
@cc -O2 -mcx16 $(MODEL_DIR)/$(2).c -o $(MODEL_DIR)/$(2) -lpthread
endef

# run ends with no error
define model_pass
$(call model_verifier,$(1),$(2),$(3))
@$(MODEL_DIR)/$(2) > $(MODEL_DIR)/$(2).log 2>&1 || { tail -n 40 $(MODEL_DIR)/$(2).log; exit 1; }
@grep -q 'No error found' $(MODEL_DIR)/$(2).log
@echo "$(2): $$(grep -E '^[[:space:]]+[0-9]+ states' $(MODEL_DIR)/$(2).log | tr -s ' \t' ' ')"
endef

# Run fails with the named error. It runs on one thread, so that the search
# and the counterexample it stops at are the same in every run.
define model_fail
$(call model_verifier,$(1),$(2),$(3),1)
@! $(MODEL_DIR)/$(2) > $(MODEL_DIR)/$(2).log 2>&1
@grep -q '$(4)' $(MODEL_DIR)/$(2).log
@echo "$(2): fails as expected with '$(4)'"
endef

two_buffers := s/^  buffers: 3;/  buffers: 2;/
one_entry := s/^  spill_entries: 2;/  spill_entries: 1;/
one_bin := s/^  bins: 2;/  bins: 1;/
no_partner := s/^  partner_traffic: 1;/  partner_traffic: 0;/
liveness := s/^  check_liveness: 0;/  check_liveness: 1;/

model:
	$(call model_pass,crossbar,crossbar,)
	$(call model_pass,bank,bank,$(two_buffers); $(no_partner))
	$(call model_pass,bank,bank_three_buffers,$(one_entry); $(no_partner))
	$(call model_pass,bank,bank_partner,$(one_bin))
	$(call model_pass,bank,bank_liveness,$(two_buffers); $(no_partner); $(liveness))
	$(call model_pass,bank,bank_one_slot,$(two_buffers); s/^  drain_slots: 4;/  drain_slots: 1;/; $(no_partner); $(liveness))
	@$(MAKE) --no-print-directory model-broken

model-broken:
	$(call model_fail,crossbar,crossbar_r1,s/^  broken_r1: 0;/  broken_r1: 1;/,skid lane written twice)
	$(call model_fail,bank,bank_pointer_forwarding,$(two_buffers); s/^  tail_forwarding: 0;/  tail_forwarding: 1;/,block written at the wrong index)
	$(call model_fail,bank,bank_tail_read,$(two_buffers); s/^  tail_forwarding: 0;/  tail_forwarding: 2;/,read and write of one tail word in one cycle)
	$(call model_fail,bank,bank_append_stall,$(two_buffers); s/^  append_stall: 1;/  append_stall: 0;/,append overwrites an entry that its drain has not read)
	$(call model_fail,bank,bank_buffer_guard,$(two_buffers); s/^  buffer_guard: 1;/  buffer_guard: 0;/,drain claims a buffer that is not free)
	$(call model_fail,bank,bank_completion_waits,$(two_buffers); s/^  completion_waits: 1;/  completion_waits: 0;/,drain reads a slot before its entry is written)
	$(call model_fail,bank,bank_spill_waits,$(two_buffers); s/^  spill_waits: 1;/  spill_waits: 0;/,read and write of one macro word in one cycle)
	$(call model_fail,bank,bank_flush_waits,$(two_buffers); s/^  flush_waits: 1;/  flush_waits: 0;/,read and write of one macro word in one cycle)
	$(call model_fail,bank,bank_merge_match,$(two_buffers); s/^  merge_match: 1;/  merge_match: 0;/,spilled entry lost or written twice)
