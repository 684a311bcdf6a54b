-- Bank engine of one SRAM, cycle by cycle, at 2 words of 2 counters

const
  WORDS: 2;
  SATURATE: 2;
  DRAIN_CYCLES: 32;
  WRITE_DEPTH: 4;

type
  word_t: 0..WORDS-1;
  half_t: 0..1;
  count_t: 0..SATURATE;
  word_count_t: 0..WORDS;
  drain_t: 0..DRAIN_CYCLES;
  tail_t: 0..WRITE_DEPTH;

  state_t: enum { IDLE, RUN, DRAIN, CLEARING, READ };
  command_t: enum { NO_COMMAND, RUN_COMMAND, STOP_COMMAND, CLEAR_COMMAND, READOUT_COMMAND };
  operation_t: enum { NOP, UPDATE, CLEAR_WRITE, READOUT_READ };

  stage_t: record
    operation: operation_t;
    word: word_t;
    half: half_t;
  end;

  result_t: record
    valid: boolean;
    word: word_t;
    half: half_t;
    value: count_t;
  end;

  data_t: array [half_t] of count_t;
  memory_t: array [word_t] of data_t;

var
  -- control
  state: state_t;
  drain_count: drain_t;
  word_count: word_count_t;
  tail_count: tail_t;
  clear_value: count_t;

  -- B0 to B3 stage registers
  stage0: stage_t;
  stage1: stage_t;
  stage2: stage_t;
  stage3: stage_t;
  result3: count_t;

  -- macro output register and B2 data register
  read_data: data_t;
  data2: data_t;

  -- values written 1 and 2 edges ago, for forwarding
  written4: result_t;
  written5: result_t;

  memory: memory_t;

  -- checker
  expected: memory_t;

function Saturate(value: count_t): count_t;
begin
  if value = SATURATE then
    return SATURATE;
  end;
  return value + 1;
end;

function Matches(entry: result_t; word: word_t; half: half_t): boolean;
begin
  return entry.valid & entry.word = word & entry.half = half;
end;

procedure ClearStage(var stage: stage_t);
begin
  stage.operation := NOP;
  undefine stage.word;
  undefine stage.half;
end;

procedure ClearResult(var entry: result_t);
begin
  entry.valid := false;
  undefine entry.word;
  undefine entry.half;
  undefine entry.value;
end;

function UpdateInFlight(): boolean;
begin
  return stage1.operation = UPDATE | stage2.operation = UPDATE | stage3.operation = UPDATE;
end;

function ClearInFlight(): boolean;
begin
  return stage1.operation = CLEAR_WRITE | stage2.operation = CLEAR_WRITE | stage3.operation = CLEAR_WRITE;
end;

function PipelineEmpty(): boolean;
begin
  return stage0.operation = NOP & stage1.operation = NOP & stage2.operation = NOP & stage3.operation = NOP;
end;

-- One rising edge of smp_clk with its inputs
procedure Edge(command: command_t; issue: boolean; word: word_t; half: half_t; value: count_t);
var
  base: count_t;
  next_result: count_t;
  next_read: data_t;
  next_stage0: stage_t;
begin
  -- B3 increment, newest in-flight value first
  if stage2.operation = UPDATE then
    if stage3.operation = UPDATE & stage3.word = stage2.word & stage3.half = stage2.half then
      base := result3;
    elsif Matches(written4, stage2.word, stage2.half) then
      base := written4.value;
    elsif Matches(written5, stage2.word, stage2.half) then
      base := written5.value;
    else
      base := data2[stage2.half];
    end;
    next_result := Saturate(base);
  end;

  -- B1 read sees the memory before this edge's write
  if stage0.operation = UPDATE | stage0.operation = READOUT_READ then
    next_read := memory[stage0.word];
  end;

  -- readout meets no update and no clear, and reads the expected counts
  if stage0.operation = READOUT_READ then
    assert !UpdateInFlight() "readout meets an in-flight update";
    assert !ClearInFlight() "readout meets an in-flight clear";
    for h: half_t do
      assert memory[stage0.word][h] = expected[stage0.word][h] "readout data";
    end;
  end;
  if stage0.operation = UPDATE then
    assert !ClearInFlight() "update meets an in-flight clear";
  end;

  -- B4 write, one half for an update and both halves for a clear
  if stage3.operation = UPDATE then
    memory[stage3.word][stage3.half] := result3;
  elsif stage3.operation = CLEAR_WRITE then
    for h: half_t do
      memory[stage3.word][h] := clear_value;
    end;
  end;

  -- forwarding history
  written5 := written4;
  if stage3.operation = UPDATE then
    written4.valid := true;
    written4.word := stage3.word;
    written4.half := stage3.half;
    written4.value := result3;
  else
    ClearResult(written4);
  end;

  -- B3 register
  stage3 := stage2;
  if stage2.operation = UPDATE then
    result3 := next_result;
  else
    undefine result3;
  end;

  -- B2 register
  stage2 := stage1;
  if stage1.operation = UPDATE then
    data2 := read_data;
  else
    undefine data2;
  end;

  -- B1 macro output
  stage1 := stage0;
  if stage0.operation = UPDATE then
    read_data := next_read;
  else
    undefine read_data;
  end;

  -- B0 address register, driven by the state before this edge
  ClearStage(next_stage0);
  switch state
  case RUN:
    if issue then
      next_stage0.operation := UPDATE;
      next_stage0.word := word;
      next_stage0.half := half;
      expected[word][half] := Saturate(expected[word][half]);
    end;
  case CLEARING:
    if word_count < WORDS then
      next_stage0.operation := CLEAR_WRITE;
      next_stage0.word := word_count;
      for h: half_t do
        expected[word_count][h] := clear_value;
      end;
    end;
  case READ:
    if word_count < WORDS then
      next_stage0.operation := READOUT_READ;
      next_stage0.word := word_count;
    end;
  endswitch;
  stage0 := next_stage0;

  -- control state
  switch state
  case IDLE:
    if command = RUN_COMMAND then
      state := RUN;
    elsif command = CLEAR_COMMAND then
      state := CLEARING;
      word_count := 0;
      tail_count := 0;
      clear_value := value;
    elsif command = READOUT_COMMAND then
      state := READ;
      word_count := 0;
    end;
  case RUN:
    if command = STOP_COMMAND then
      state := DRAIN;
      drain_count := 0;
    end;
  case DRAIN:
    if drain_count = DRAIN_CYCLES - 1 then
      state := IDLE;
      undefine drain_count;
    else
      drain_count := drain_count + 1;
    end;
  case CLEARING:
    -- CLEAR stays until its last write has reached the macro, because the
    -- forwarding covers updates only and a run may start in the next cycle
    if word_count < WORDS then
      word_count := word_count + 1;
    elsif tail_count < WRITE_DEPTH then
      tail_count := tail_count + 1;
    end;
    if word_count = WORDS & tail_count = WRITE_DEPTH then
      state := IDLE;
      undefine word_count;
      undefine tail_count;
    end;
  case READ:
    -- a reset of rd_clk abandons the frame
    if command = STOP_COMMAND | word_count = WORDS - 1 then
      state := IDLE;
      undefine word_count;
    else
      word_count := word_count + 1;
    end;
  endswitch;

  if state != CLEARING & stage0.operation != CLEAR_WRITE & !ClearInFlight() then
    undefine clear_value;
  end;
end;

startstate "counters cleared to zero"
begin
  state := IDLE;
  undefine drain_count;
  undefine word_count;
  undefine tail_count;
  undefine clear_value;
  ClearStage(stage0);
  ClearStage(stage1);
  ClearStage(stage2);
  ClearStage(stage3);
  undefine result3;
  undefine read_data;
  undefine data2;
  ClearResult(written4);
  ClearResult(written5);
  for w: word_t do
    for h: half_t do
      memory[w][h] := 0;
      expected[w][h] := 0;
    end;
  end;
end;

-- Inputs of one edge.  STOP during READ stands for a reset of rd_clk, and
-- the clear value is only chosen with CLEAR.
ruleset command: command_t; issue: boolean; word: word_t; half: half_t; value: count_t do
  rule "edge"
    (issue | (word = 0 & half = 0)) &
    (issue -> state = RUN) &
    (command = CLEAR_COMMAND | value = 0) &
    (command = NO_COMMAND |
     (state = IDLE & (command = RUN_COMMAND | command = CLEAR_COMMAND | command = READOUT_COMMAND)) |
     (state = RUN & command = STOP_COMMAND) |
     (state = READ & command = STOP_COMMAND))
  ==>
    Edge(command, issue, word, half, value);
  end;
end;

invariant "counters settle to the expected counts"
  (state = IDLE & PipelineEmpty()) -> memory = expected;

-- RUN is left only by command, so progress is asked of the other states
liveness "DRAIN, CLEAR and READ end"
  state = IDLE | state = RUN;
