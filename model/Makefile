# Murphi models, checked with rumur

SHELL   := /bin/bash
RUMUR   := rumur
CC      := cc
CFLAGS  := -O2 -mcx16
THREADS := 2
BUILD   := ../build/model

.PHONY: all faults clean

all: $(BUILD)/scoreboard.pass $(BUILD)/pipeline.pass

$(BUILD):
	mkdir -p $@

# verifier build and run (name, threads, source)
# The progress lines are left out of the log, and the verifier's exit
# status is appended to it.
define verify
	command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) is not installed (apt-get install rumur)"; exit 1; }
	$(RUMUR) --threads $(2) --output $(BUILD)/$(1).c $(3)
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	( time $(BUILD)/$(1) ) > $(BUILD)/$(1).raw 2>&1; status=$$?; \
	  grep -v -e 'states explored in' -e 'liveness constraints proved' $(BUILD)/$(1).raw > $(BUILD)/$(1).log; \
	  echo "verifier exit $$status" >> $(BUILD)/$(1).log; \
	  rm -f $(BUILD)/$(1).raw
endef

$(BUILD)/%.pass: %.m | $(BUILD)
	rm -f $@
	$(call verify,$*,$(THREADS),$<)
	grep -q '^verifier exit 0$$' $(BUILD)/$*.log || { tail -40 $(BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log || { tail -40 $(BUILD)/$*.log; exit 1; }
	grep -E 'cover|states,|^real' $(BUILD)/$*.log | tee $@

# seeded fault run (model, constant, expected assertion)
# One thread searches breadth first, so the trace is a shortest one.
define fault
faults: $(BUILD)/$(1)_$(2).fail

$(BUILD)/$(1)_$(2).fail: $(1).m | $(BUILD)
	rm -f $$@
	sed 's/^  $(2): false;/  $(2): true;/' $$< > $(BUILD)/$(1)_$(2).m
	grep -q '^  $(2): true;' $(BUILD)/$(1)_$(2).m
	$$(call verify,$(1)_$(2),1,$(BUILD)/$(1)_$(2).m)
	! grep -q '^verifier exit 0$$$$' $(BUILD)/$(1)_$(2).log || { echo "$(1) $(2) was not caught"; exit 1; }
	grep -q 'Assertion failed: .*$(3)' $(BUILD)/$(1)_$(2).log || { tail -40 $(BUILD)/$(1)_$(2).log; exit 1; }
	grep -E 'Assertion failed|^Rule' $(BUILD)/$(1)_$(2).log | tee $$@
endef

$(eval $(call fault,scoreboard,FAULT_COARSE_ANY_DRAW,coarse result used while an older draw has an update in flight))
$(eval $(call fault,scoreboard,FAULT_ENTRY_LIMIT_LATE,draw opened with every entry held))
$(eval $(call fault,pipeline,FAULT_NO_WRITE_HOLD,tile test differs from the sequential reference))
$(eval $(call fault,pipeline,FAULT_COARSE_ANY_DRAW,tile test differs from the sequential reference))
$(eval $(call fault,pipeline,FAULT_NOTEQUAL_COARSE,tile test differs from the sequential reference))

clean:
	rm -rf $(BUILD)
