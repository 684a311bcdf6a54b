-- Register transfers and STATUS between cfg_clk, smp_clk and rd_clk

const
  DEFAULT_VALUE: 0;

type
  value_t: 0..2;

  operation_t: enum { WRITE, RUN_COMMAND, STOP_COMMAND, CLEAR_COMMAND, READOUT_COMMAND };
  command_t: enum { NO_COMMAND, RUN, STOP, CLEAR_ALL, READOUT };
  phase_t: enum { WAITING, REQUEST, RELEASE };
  port_t: enum { PORT_IDLE, PORT_WAIT, PORT_ACK };
  state_t: enum { IDLE, RUNNING, DRAIN, CLEARING, READ };
  -- RUNNING, CLEARING and READING cross through identical synchronizers,
  -- so one of them (BUSY, any of the three) stands for all
  status_bit_t: enum { STATUS_BUSY, STATUS_READY };

  -- a two-flop synchronizer; fresh marks an input that changed since the
  -- last edge of the receiving clock, which the first flop may miss once
  sync_t: record
    first: boolean;
    second: boolean;
    fresh: boolean;
  end;

  transmit_t: record
    value: value_t;
    command: command_t;
    tag: boolean;
    torn: boolean;
  end;

var
  -- each domain's reset after its own synchronizer; the readout reset is
  -- kept only as the sample domain sees it, since nothing else of rd_clk
  -- takes part
  cfg_reset: boolean;
  smp_reset: boolean;
  rd_reset_seen: boolean;

  -- cfg_clk: register file and its half of the handshake
  phase: phase_t;
  need_refresh: boolean;
  port: port_t;
  port_operation: operation_t;
  port_value: value_t;
  port_transfer: boolean;
  register_value: value_t;
  transmit: transmit_t;
  ack_sync: sync_t;
  status_sync: array [status_bit_t] of sync_t;

  -- smp_clk: control, its half of the handshake and the register copies
  state: state_t;
  acked: boolean;
  copies_valid: boolean;
  copy_value: value_t;
  request_sync: sync_t;
  cfg_reset_sync: sync_t;

  -- checker
  acked_value: value_t;
  copy_torn: boolean;
  issue_tag: boolean;
  command_taken: boolean;
  reset_intervened: boolean;
  smp_reset_in_transfer: boolean;
  status_moved: boolean;
  cfg_reset_seen_by_cfg: boolean;
  cfg_reset_seen_by_smp: boolean;
  smp_reset_acted: boolean;
  quiet: boolean;
  master_stopped: boolean;

function Request(): boolean;
begin
  return phase = REQUEST;
end;

function StatusOf(bit: status_bit_t; machine: state_t; valid: boolean): boolean;
begin
  if bit = STATUS_BUSY then
    return machine != IDLE;
  end;
  return valid;
end;

function StatusShown(): boolean;
begin
  for bit: status_bit_t do
    if status_sync[bit].second != StatusOf(bit, state, copies_valid) then
      return false;
    end;
  end;
  return true;
end;

-- One edge of the receiving clock.  A late first flop keeps its old value.
procedure Synchronize(var sync: sync_t; input: boolean; late: boolean);
begin
  sync.second := sync.first;
  if !(late & sync.fresh) then
    sync.first := input;
  end;
  sync.fresh := false;
end;

procedure Launch(var sync: sync_t; old: boolean; new: boolean);
begin
  if old != new then
    sync.fresh := true;
  end;
end;

procedure Settle(var sync: sync_t; value: boolean);
begin
  sync.first := value;
  sync.second := value;
  sync.fresh := false;
end;

-- State the sample domain enters when it takes a command
function Next(machine: state_t; command: command_t; readout_in_reset: boolean): state_t;
begin
  switch machine
  case IDLE:
    switch command
    case RUN:
      return RUNNING;
    case CLEAR_ALL:
      return CLEARING;
    case READOUT:
      if !readout_in_reset then
        return READ;
      end;
    endswitch;
  case RUNNING:
    if command = STOP then
      return DRAIN;
    end;
  endswitch;
  return machine;
end;

function CommandOf(operation: operation_t): command_t;
begin
  switch operation
  case RUN_COMMAND:
    return RUN;
  case STOP_COMMAND:
    return STOP;
  case CLEAR_COMMAND:
    return CLEAR_ALL;
  case READOUT_COMMAND:
    return READOUT;
  else
    return NO_COMMAND;
  endswitch;
end;

procedure StartTransfer(for_port: boolean);
begin
  -- the copies cross as bundled data, so they must hold while the sample
  -- side can still see an earlier request
  transmit.torn := request_sync.first | request_sync.second;
  transmit.value := register_value;
  if for_port & port_operation != WRITE then
    transmit.command := CommandOf(port_operation);
    transmit.tag := issue_tag;
  else
    transmit.command := NO_COMMAND;
    undefine transmit.tag;
  end;
  port_transfer := for_port;
  if for_port then
    smp_reset_in_transfer := false;
  end;
  phase := REQUEST;
end;

procedure CompleteTransfer();
begin
  acked_value := transmit.value;
  need_refresh := false;
  if port_transfer then
    if port_operation = WRITE then
      assert (copies_valid & copy_value = register_value) | smp_reset_in_transfer
        "write acknowledged before the sample domain holds it";
    else
      assert command_taken | reset_intervened "command lost";
    end;
    assert StatusShown() | status_moved "acknowledge ahead of STATUS";
    port := PORT_ACK;
    undefine smp_reset_in_transfer;
    undefine status_moved;
    undefine command_taken;
    undefine reset_intervened;
  end;
  undefine port_transfer;
  phase := WAITING;
end;

-- Rising edge of cfg_clk
procedure CfgEdge(ack_late: boolean; status_late: array [status_bit_t] of boolean);
var
  in_reset: boolean;
  ack_seen: boolean;
  ready_seen: boolean;
begin
  in_reset := cfg_reset;
  ack_seen := ack_sync.second;
  ready_seen := status_sync[STATUS_READY].second;

  Synchronize(ack_sync, acked, ack_late);
  for bit: status_bit_t do
    Synchronize(status_sync[bit], StatusOf(bit, state, copies_valid), status_late[bit]);
  end;

  if port = PORT_ACK then
    port := PORT_IDLE;
    undefine port_operation;
    undefine port_value;
  end;

  -- the reset lasts until the acknowledge synchronizer is empty, so the
  -- handshake restarts without a wait for a low acknowledge
  if in_reset then
    phase := WAITING;
    need_refresh := true;
    register_value := DEFAULT_VALUE;
    undefine port_transfer;
    if !isundefined(reset_intervened) then
      reset_intervened := true;
    end;
    cfg_reset_seen_by_cfg := true;
    return;
  end;

  switch phase
  case WAITING:
    assert !ack_seen "acknowledge without a request";
    if need_refresh | !ready_seen then
      StartTransfer(false);
    elsif port = PORT_WAIT then
      if port_operation = WRITE then
        register_value := port_value;
      end;
      StartTransfer(true);
    end;
  case REQUEST:
    if ack_seen then
      phase := RELEASE;
    end;
  case RELEASE:
    if !ack_seen then
      CompleteTransfer();
    end;
  endswitch;
end;

-- Rising edge of smp_clk
procedure SmpEdge(done: boolean);
var
  in_reset: boolean;
  cfg_seen: boolean;
  cfg_seen_next: boolean;
  readout_in_reset: boolean;
  request_seen: boolean;
  old_state: state_t;
  old_valid: boolean;
  old_acked: boolean;
  captured: boolean;
begin
  in_reset := smp_reset;
  cfg_seen := cfg_reset_sync.second;
  cfg_seen_next := cfg_reset_sync.first;
  readout_in_reset := rd_reset_seen;
  request_seen := request_sync.second;
  old_state := state;
  old_valid := copies_valid;
  old_acked := acked;
  captured := false;

  Synchronize(cfg_reset_sync, cfg_reset, false);
  Synchronize(request_sync, Request(), false);

  -- handshake, cleared by the cfg reset only
  if cfg_seen then
    acked := false;
    copies_valid := false;
    undefine copy_value;
    undefine copy_torn;
    if cfg_seen_next & cfg_reset_seen_by_cfg then
      cfg_reset_seen_by_smp := true;
    end;
  elsif acked then
    if !request_seen then
      acked := false;
    end;
  elsif request_seen & !in_reset then
    captured := true;
    acked := true;
    copies_valid := true;
    copy_value := transmit.value;
    copy_torn := transmit.torn;
    if transmit.command != NO_COMMAND then
      assert !isundefined(command_taken) "command taken after its acknowledge";
      assert transmit.tag = issue_tag | reset_intervened "stale command taken";
      assert !command_taken | reset_intervened "command taken twice";
      command_taken := true;
      state := Next(state, transmit.command, readout_in_reset);
    end;
  end;

  -- control state
  if in_reset then
    state := IDLE;
    copies_valid := false;
    undefine copy_value;
    undefine copy_torn;
    if !isundefined(reset_intervened) then
      reset_intervened := true;
    end;
    if !isundefined(smp_reset_in_transfer) then
      smp_reset_in_transfer := true;
    end;
    smp_reset_acted := true;
  elsif !captured then
    if readout_in_reset & state = READ then
      state := IDLE;
    elsif done & (state = DRAIN | state = CLEARING | state = READ) then
      state := IDLE;
    end;
  end;

  -- checker for STATUS at the acknowledge of a port transfer
  if !isundefined(port_transfer) then
    if port_transfer then
      if captured then
        status_moved := false;
      elsif state != old_state | copies_valid != old_valid then
        status_moved := true;
      end;
    end;
  end;

  Launch(ack_sync, old_acked, acked);
  for bit: status_bit_t do
    Launch(status_sync[bit], StatusOf(bit, old_state, old_valid), StatusOf(bit, state, copies_valid));
  end;
end;

startstate "every reset asserted"
begin
  cfg_reset := true;
  smp_reset := true;
  rd_reset_seen := true;

  phase := WAITING;
  need_refresh := true;
  port := PORT_IDLE;
  undefine port_operation;
  undefine port_value;
  undefine port_transfer;
  register_value := DEFAULT_VALUE;
  undefine transmit;
  Settle(ack_sync, false);
  for bit: status_bit_t do
    Settle(status_sync[bit], false);
  end;

  state := IDLE;
  acked := false;
  copies_valid := false;
  undefine copy_value;
  Settle(request_sync, false);
  Settle(cfg_reset_sync, true);

  acked_value := DEFAULT_VALUE;
  undefine copy_torn;
  issue_tag := false;
  undefine command_taken;
  undefine reset_intervened;
  undefine smp_reset_in_transfer;
  undefine status_moved;
  cfg_reset_seen_by_cfg := true;
  cfg_reset_seen_by_smp := true;
  smp_reset_acted := true;
  quiet := false;
  master_stopped := false;
end;

-- Clock edges

ruleset ack_late: boolean; busy_late: boolean; ready_late: boolean do
  rule "cfg_clk edge"
    (ack_late -> ack_sync.fresh) &
    (busy_late -> status_sync[STATUS_BUSY].fresh) &
    (ready_late -> status_sync[STATUS_READY].fresh)
  ==>
  var
    late: array [status_bit_t] of boolean;
  begin
    late[STATUS_BUSY] := busy_late;
    late[STATUS_READY] := ready_late;
    CfgEdge(ack_late, late);
  end;
end;

ruleset done: boolean do
  rule "smp_clk edge"
    done -> (state = DRAIN | state = CLEARING | state = READ)
  ==>
    SmpEdge(done);
  end;
end;

-- Register port master

ruleset value: value_t do
  rule "master writes"
    port = PORT_IDLE & !master_stopped & value != register_value
  ==>
    port := PORT_WAIT;
    port_operation := WRITE;
    port_value := value;
    smp_reset_in_transfer := false;
    status_moved := false;
  end;
end;

ruleset operation: operation_t do
  rule "master writes COMMAND"
    port = PORT_IDLE & !master_stopped & operation != WRITE
  ==>
    port := PORT_WAIT;
    port_operation := operation;
    undefine port_value;
    issue_tag := !issue_tag;
    command_taken := false;
    reset_intervened := false;
    smp_reset_in_transfer := false;
    status_moved := false;
  end;
end;

-- Resets as they leave their own synchronizers.  A reset ends only once it
-- has reached every logic that its minimum length must cover.

rule "cfg_clk reset asserted"
  !cfg_reset & !quiet
==>
  cfg_reset := true;
  cfg_reset_seen_by_cfg := false;
  cfg_reset_seen_by_smp := false;
end;

rule "cfg_clk reset released"
  cfg_reset & cfg_reset_seen_by_cfg & cfg_reset_seen_by_smp &
  !request_sync.first & !request_sync.second &
  !acked & !ack_sync.first & !ack_sync.second
==>
  cfg_reset := false;
end;

rule "smp_clk reset asserted"
  !smp_reset & !quiet
==>
  smp_reset := true;
  smp_reset_acted := false;
end;

rule "smp_clk reset released"
  smp_reset & smp_reset_acted
==>
  smp_reset := false;
end;

rule "rd_clk reset reaches smp_clk"
  !rd_reset_seen & !quiet
==>
  rd_reset_seen := true;
end;

rule "rd_clk reset leaves smp_clk"
  rd_reset_seen
==>
  rd_reset_seen := false;
end;

-- From here on no reset is asserted again, so that progress is judged
-- without the help of a reset
ruleset master_stops: boolean do
  rule "resets end"
    !quiet & !cfg_reset & !smp_reset & !rd_reset_seen
  ==>
    quiet := true;
    master_stopped := master_stops;
  end;
end;

-- Properties

invariant "valid copies are never half-taken"
  copies_valid -> !copy_torn;

invariant "valid copies are the acknowledged or the arriving set"
  copies_valid -> (copy_value = acked_value | copy_value = transmit.value);

invariant "no register access while the refresh is due"
  need_refresh -> port != PORT_ACK;

liveness "every register access is acknowledged"
  !quiet | port != PORT_WAIT;

liveness "the copies become valid without a register access"
  !master_stopped | copies_valid;
