MODEL_DIR := build/model
MODEL_CC := cc -O2 -mcx16
MODEL_THREADS := 4
MODEL_SECONDS := 300

# checked models: name, source and the constants set for that run
model_pass := line pipe_write pipe_read pipe_lines pipe_merge close_flush close_low_water close_flicker close_three

line_src := model/wcb_line.m
line_set :=
pipe_write_src := model/wcb_pipe.m
pipe_write_set :=
pipe_read_src := model/wcb_pipe.m
pipe_read_set := LINES=1 BEATS=2 READ_MASKS=3 WRITES=2 READS=2
pipe_lines_src := model/wcb_pipe.m
pipe_lines_set := WRITES=2 READS=2
pipe_merge_src := model/wcb_pipe.m
pipe_merge_set := BEATS=2 READ_MASKS=3 STROBES=1
close_flush_src := model/wcb_close.m
close_flush_set := FLUSH_RUN=true
close_low_water_src := model/wcb_close.m
close_low_water_set :=
close_flicker_src := model/wcb_close.m
close_flicker_set := FLICKER=true
close_three_src := model/wcb_close.m
close_three_set := ENTRIES=3 LINES=3 LATENCY=2 HOLD_WAIT=1 FLICKER=true STEADY_FROM=2 CHECKED_FROM=2 READ_BOUND=0 CLOSE_BOUND=101

# each rule taken out again must give its counterexample
model_fail := line_close line_pin line_fill pipe_choice pipe_clear pipe_forward pipe_release pipe_written \
  pipe_close_w1 pipe_close_r2 pipe_close_pin pipe_order pipe_order_full \
  close_no_hold close_hold_r2 close_hold_r3 close_hold_end close_unfair close_three_unfair

line_close_src := model/wcb_line.m
line_close_set := CLOSE_AFTER_READS=false
line_close_expect := read data does not match its check bytes
line_pin_src := model/wcb_line.m
line_pin_set := PIN_ECC_LINES=false
line_pin_expect := check bytes not in the ECC cache at read return
line_fill_src := model/wcb_line.m
line_fill_set := FILL_AFTER_WRITEBACK=false
line_fill_expect := read data does not match its check bytes
pipe_choice_src := model/wcb_pipe.m
pipe_choice_set := MASK_CHOICE=false
pipe_choice_expect := allocation takes an entry in use
pipe_clear_src := model/wcb_pipe.m
pipe_clear_set := CLEAR_WRITTEN=false
pipe_clear_expect := read misses a write|read returns
pipe_forward_src := model/wcb_pipe.m
pipe_forward_set := FORWARD_TWO=false
pipe_forward_expect := read misses a write|read returns
pipe_release_src := model/wcb_pipe.m
pipe_release_set := FREE_AFTER_PINS=false
pipe_release_expect := write finds its line closed at W2
pipe_written_src := model/wcb_pipe.m
pipe_written_set := $(pipe_merge_set) MERGE_HOLD=false
pipe_written_expect := read misses a write|read returns
pipe_close_w1_src := model/wcb_pipe.m
pipe_close_w1_set := ATTEMPT_HOLDS_W1=false
pipe_close_w1_expect := write finds its line closed at W2
pipe_close_r2_src := model/wcb_pipe.m
pipe_close_r2_set := CLOSE_WAITS_R2=false
pipe_close_r2_expect := partial hit lost its entry|read misses a write|read returns
pipe_close_pin_src := model/wcb_pipe.m
pipe_close_pin_set := CLOSE_AFTER_PINS=false
pipe_close_pin_expect := partial hit lost its entry|read misses a write|read returns
pipe_order_src := model/wcb_pipe.m
pipe_order_set := $(pipe_read_set) HOLD_SAME_ID=0
pipe_order_expect := same-ID reads go back in time
pipe_order_full_src := model/wcb_pipe.m
pipe_order_full_set := $(pipe_read_set) HOLD_SAME_ID=1
pipe_order_full_expect := same-ID reads go back in time
close_no_hold_src := model/wcb_close.m
close_no_hold_set := FLUSH_RUN=true HOLD_STAGE=0
close_no_hold_expect := close waits past its bound|flush busy past its bound
close_hold_r2_src := model/wcb_close.m
close_hold_r2_set := FLUSH_RUN=true HOLD_STAGE=2
close_hold_r2_expect := read held past its bound|close waits past its bound|flush busy past its bound
close_hold_r3_src := model/wcb_close.m
close_hold_r3_set := FLUSH_RUN=true HOLD_STAGE=3
close_hold_r3_expect := held read asks for an ECC fill
close_hold_end_src := model/wcb_close.m
close_hold_end_set := HOLD_ENDS_INELIGIBLE=false
close_hold_end_expect := read held past its bound
close_unfair_src := model/wcb_close.m
close_unfair_set := $(close_flicker_set) FAIR_TRACKING=false
close_unfair_expect := close waits past its bound
close_three_unfair_src := model/wcb_close.m
close_three_unfair_set := $(close_three_set) FAIR_TRACKING=false
close_three_unfair_expect := close waits past its bound

# known misses of the design, which must still give their counterexample
model_open :=

model_constants = $(foreach c,$($(1)_set),-e 's/^  $(word 1,$(subst =, ,$(c))): .*;/  $(word 1,$(subst =, ,$(c))): $(word 2,$(subst =, ,$(c)));/')

.PHONY: model model_tool
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .pass,$(model_pass)) $(addsuffix .fail,$(model_fail)) $(addsuffix .open,$(model_open)))
	@grep -h "^MODEL" $^

model_tool:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)

.SECONDEXPANSION:

$(MODEL_DIR)/%.m: $$($$*_src) mk/model.mk | model_tool
	mkdir -p $(MODEL_DIR)
	sed -e "" $(call model_constants,$*) $< > $@
	for c in $($*_set); do grep -q "^  $${c%%=*}: $${c#*=};" $@ || { echo "constant $$c not set in $@"; exit 1; }; done

$(MODEL_DIR)/%: $(MODEL_DIR)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --max-errors 1 --output $@.c $<
	$(MODEL_CC) -o $@ $@.c -lpthread

$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%
	status=0; timeout $(MODEL_SECONDS) $< > $<.log 2>&1 || status=$$?; \
	grep -q "No error found" $<.log && [ $$status -eq 0 ] || { echo "model $* failed (exit $$status), see $<.log"; exit 1; }; \
	echo "MODEL $* PASS $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $<.log)" > $@

$(MODEL_DIR)/%.fail: $(MODEL_DIR)/%
	status=0; timeout $(MODEL_SECONDS) $< > $<.log 2>&1 || status=$$?; \
	[ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -Eq "failed.*($($*_expect))" $<.log \
	  || { echo "model $* did not give its counterexample (exit $$status), see $<.log"; exit 1; }; \
	echo "MODEL $* COUNTEREXAMPLE $$(grep -o 'failed: .*' $<.log | sed 's/^failed: [^ ]*: //') ($$(grep -c 'fired\.$$' $<.log) steps)" > $@

$(MODEL_DIR)/%.open: $(MODEL_DIR)/%.fail
	sed 's/ COUNTEREXAMPLE / OPEN /' $< > $@
