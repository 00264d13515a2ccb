# ============================================================================
# Makefile : reference model self-test, vectors and Murphi models
# ============================================================================
BUILD      := $(abspath ../build/model)
CASES      := $(abspath ../tests/cases)
THREADS    := 2
TIME_LIMIT := 300
RUN        := THREADS=$(THREADS) TIME_LIMIT=$(TIME_LIMIT) ./murphi/run_model.sh

export PYTHONDONTWRITEBYTECODE := 1

.PHONY: model selftest vectors murphi faults clean

model: selftest vectors murphi faults

# Reference model
selftest:
	python3 -m unittest -q test_rod_model

# Committed vectors must match the generator
vectors:
	mkdir -p $(BUILD)/cases
	python3 gen_vectors.py --out $(BUILD)/cases
	diff -r -q $(BUILD)/cases $(CASES)

# Protocol models
murphi:
	$(RUN) murphi/chain.m $(BUILD) chain
	$(RUN) murphi/builder.m $(BUILD) builder
	$(RUN) murphi/hop.m $(BUILD) hop

# Each fault variant must stop on its own error. The variant is made by
# changing one constant; an unchanged copy is an error.
define fault
	sed '$(3)' murphi/$(1).m > $(BUILD)/$(1)_$(2).m
	! cmp -s murphi/$(1).m $(BUILD)/$(1)_$(2).m
	$(RUN) $(BUILD)/$(1)_$(2).m $(BUILD) $(1)_$(2) "$(4)"
endef

faults:
	mkdir -p $(BUILD)
	$(call fault,chain,arrival_order,s/^  FAULT          : 0;/  FAULT          : 1;/,word written over live data of an unread event)
	$(call fault,chain,current_window,s/^  FAULT          : 0;/  FAULT          : 2;/,record window differs from its event)
	$(call fault,chain,split_record,s/^  FAULT          : 0;/  FAULT          : 3;/,word of another record inside a record)
	$(call fault,builder,late_pointer,s/^  FAULT       : 0;/  FAULT       : 1;/,word written over live data of an unread event)
	$(call fault,builder,early_release,s/^  FAULT       : 0;/  FAULT       : 2;/,region freed before its last word is read)
	$(call fault,builder,read_wins_bank,s/^  FAULT       : 0;/  FAULT       : 3;/,word read differs from the word written)
	$(call fault,builder,read_wins_index,s/^  FAULT       : 0;/  FAULT       : 4;/,index entry read before it is written)
	$(call fault,builder,admit_gap_3,s/^  ADMIT_GAP   : 4;/  ADMIT_GAP   : 3;/,admission into a busy event slot)
	$(call fault,builder,queue_2,s/^  QUEUE       : 1;/  QUEUE       : 2;/,index entry read before it is written)
	$(call fault,hop,ready_unpromised,s/^  FAULT    : 0;/  FAULT    : 1;/,word captured over a word not yet taken)
	$(call fault,hop,current_ready,s/^  FAULT    : 0;/  FAULT    : 2;/,word moved while the receiver had promised no room)
	$(call fault,hop,two_entries,s/^  FAULT    : 0;/  FAULT    : 3;/,word captured over a word not yet taken)

clean:
	rm -rf $(BUILD)
