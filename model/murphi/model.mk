MURPHI_SOURCE := model/murphi
MURPHI_BUILD := build/model
MURPHI_TIMEOUT := 300
RUMUR := rumur
RUMUR_FLAGS := --deadlock-detection stuck
MURPHI_CC := cc -O2 -mcx16

MURPHI_MODELS := wbp_pages wbp_directory

# each variant turns one rule of the design off and must fail with its message
MURPHI_VARIANTS := \
  pages_read_before_send \
  pages_ready_on_older_slot \
  pages_end_before_update \
  pages_free_before_store_read \
  directory_no_intake_forward \
  directory_no_clear_forward \
  directory_ready_on_active \
  directory_last_read_while_draining \
  directory_end_waits_for_page

.PHONY: model
model: $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.pass) $(MURPHI_VARIANTS:%=$(MURPHI_BUILD)/%.fail)

$(MURPHI_BUILD)/%.c: $(MURPHI_SOURCE)/%.m
	mkdir -p $(MURPHI_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MURPHI_BUILD)/%.c: $(MURPHI_BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MURPHI_BUILD)/%.verifier: $(MURPHI_BUILD)/%.c
	$(MURPHI_CC) -o $@ $< -lpthread

$(MURPHI_BUILD)/%.pass: $(MURPHI_BUILD)/%.verifier
	rm -f $@
	timeout $(MURPHI_TIMEOUT) $< > $(MURPHI_BUILD)/$*.log 2>&1 || { tail -n 40 $(MURPHI_BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(MURPHI_BUILD)/$*.log
	grep -A 2 "State Space Explored" $(MURPHI_BUILD)/$*.log | tail -n 1 > $@
	cat $@

# variant sources

define murphi_variant
$(MURPHI_BUILD)/$(1).m: $(MURPHI_SOURCE)/$(2).m
	mkdir -p $(MURPHI_BUILD)
	sed 's/$(3): $(4);/$(3): $(5);/' $$< > $$@
	grep -q '$(3): $(5);' $$@
endef

$(eval $(call murphi_variant,pages_read_before_send,wbp_pages,READ_AFTER_WRITE,true,false))
$(eval $(call murphi_variant,pages_ready_on_older_slot,wbp_pages,READY_ANY_OPEN,false,true))
$(eval $(call murphi_variant,pages_end_before_update,wbp_pages,END_AFTER_FLIGHT,true,false))
$(eval $(call murphi_variant,pages_free_before_store_read,wbp_pages,FREE_AFTER_STORE_READ,true,false))
$(eval $(call murphi_variant,directory_no_intake_forward,wbp_directory,FORWARD_INTAKE_TO_MERGE,true,false))
$(eval $(call murphi_variant,directory_no_clear_forward,wbp_directory,FORWARD_CLEAR_TO_INTAKE,true,false))
$(eval $(call murphi_variant,directory_ready_on_active,wbp_directory,READY_ON_ACTIVE,false,true))
$(eval $(call murphi_variant,directory_last_read_while_draining,wbp_directory,LAST_READ_AFTER_DRAIN,true,false))
$(eval $(call murphi_variant,directory_end_waits_for_page,wbp_directory,END_WAITS_FOR_PAGE,false,true))

# expected failures, as extended regular expressions

pages_read_before_send.message := flash line overwritten by an older version
pages_ready_on_older_slot.message := accepted line finds neither a slot with room nor a FREE slot
pages_end_before_update.message := slot freed while a line update for it is in flight
pages_free_before_store_read.message := slot freed before the merge has read its lines from the store
directory_no_intake_forward.message := directory holds every accepted field and nothing cleared
directory_no_clear_forward.message := (valid count equals the valid fields|directory holds every accepted field|slot freed with a valid field)
directory_ready_on_active.message := accepted line finds neither a slot with room nor a FREE slot
directory_last_read_while_draining.message := accepted line finds neither a slot with room nor a FREE slot
directory_end_waits_for_page.message := write-back does not end ten cycles after its last directory read

$(MURPHI_BUILD)/%.fail: $(MURPHI_BUILD)/%.verifier
	rm -f $@
	status=0; timeout $(MURPHI_TIMEOUT) $< > $(MURPHI_BUILD)/$*.log 2>&1 || status=$$?; test $$status -eq 1
	grep -q -E "$($*.message)" $(MURPHI_BUILD)/$*.log
	echo "$*: $($*.message)" > $@
	cat $@
