-- Bank hand-over between deposits and the frame sweep, base and ECO policies

const
  RUN_DEPTH     : 3;
  ECO_THRESHOLD : 2;
  GROUPS_MAX    : 2;
  CLEAR_WORDS   : 2;
  FRAME_BEATS   : 8;
  OUT_DEPTH     : 6;
  BURST_MAX     : 4;

  -- Idle grant cycles between the last op of one side and the first of the other
  DEP_GAP : 2;
  SWP_GAP : 3;
  CLR_GAP : 2;

  -- Longest wait of a sweep that holds a credit, per policy
  BASE_WAIT : DEP_GAP;
  ECO_WAIT  : SWP_GAP + BURST_MAX + DEP_GAP;

type
  Policy   : enum { BASE, ECO };
  Kind     : enum { IDLE, DEP, SWP, CLR };
  State    : enum { CLEARING, CLEAR_DRAIN, DEPOSIT, TO_SWEEP, SWEEP, TO_DEPOSIT, BURST };
  Slot     : 0..RUN_DEPTH-1;
  RunCount : 0..RUN_DEPTH;
  Groups   : 1..GROUPS_MAX;
  Beat     : 0..FRAME_BEATS;
  Entries  : 0..OUT_DEPTH;
  Counter  : 0..BURST_MAX;
  Wait     : 0..ECO_WAIT+1;

var
  policy      : Policy;

  -- input FIFO and decoder
  runs        : array [Slot] of Groups;
  run_count   : RunCount;
  head_issued : 0..GROUPS_MAX-1;

  -- registers in front of the R mux, owner select, bank stages
  dep_beat    : boolean;
  op_valid    : Kind;
  owner_q     : Kind;
  r_stage     : Kind;
  a_stage     : Kind;
  w_stage     : Kind;
  p_stage     : Kind;

  -- arbiter
  arbiter     : State;
  counter     : Counter;

  -- clear, sweep and output FIFO
  clear_addr  : 0..CLEAR_WORDS-1;
  clear_done  : boolean;
  frame_req   : boolean;
  frame_active: boolean;
  sweep_addr  : Beat;
  beats_out   : 0..FRAME_BEATS-1;
  credit      : Entries;
  out_count   : Entries;

  -- progress ghosts
  sweep_wait  : Wait;
  ready_held  : boolean;

function Grant(state : State) : Kind;
begin
  switch state
  case CLEARING:
    return CLR;
  case DEPOSIT, BURST:
    return DEP;
  case SWEEP:
    return SWP;
  else
    return IDLE;
  end;
end;

function DepositWindow(kind : Kind) : boolean;
begin
  return kind = DEP | kind = CLR;
end;

procedure Cycle(push : 0..GROUPS_MAX; map_ready : boolean; raise : boolean);
var
  grant      : Kind;
  runs_now   : RunCount;
  request    : boolean;
  active     : boolean;
  issued     : boolean;
  popped     : boolean;
begin
  grant := Grant(arbiter);
  runs_now := run_count;
  request := frame_req;
  active := frame_active;

  -- map stream
  popped := out_count > 0 & map_ready;
  if out_count > 0 & !map_ready then
    ready_held := false;
  end;
  if popped then
    out_count := out_count - 1;
    credit := credit + 1;
    if beats_out = 0 then
      frame_req := false;
    end;
    if beats_out = FRAME_BEATS-1 then
      frame_active := false;
      undefine beats_out;
      undefine sweep_addr;
    else
      beats_out := beats_out + 1;
    end;
  end;

  -- bank stages; RAW enters the output FIFO from W
  if w_stage = SWP then
    assert out_count < OUT_DEPTH "output FIFO written while full";
    out_count := out_count + 1;
  end;
  p_stage := (w_stage = SWP) ? SWP : IDLE;
  w_stage := a_stage;
  a_stage := r_stage;

  -- R mux on owner_q
  if dep_beat then
    assert owner_q = DEP "deposit beat reaches a bank that deposits do not own";
  end;
  if op_valid != IDLE then
    assert owner_q = op_valid "sweep or clear op reaches a bank it does not own";
  end;
  if owner_q = DEP then
    r_stage := dep_beat ? DEP : IDLE;
  else
    r_stage := op_valid;
  end;

  -- decoder, pops a run with its last group
  dep_beat := false;
  if grant = DEP & runs_now > 0 then
    dep_beat := true;
    if head_issued = runs[0] - 1 then
      for i : Slot do
        if i = RUN_DEPTH-1 | isundefined(runs[i+1]) then
          undefine runs[i];
        else
          runs[i] := runs[i+1];
        end;
      end;
      run_count := run_count - 1;
      head_issued := 0;
    else
      head_issued := head_issued + 1;
    end;
  end;

  -- clear and sweep issue
  op_valid := IDLE;
  issued := false;
  if grant = CLR then
    op_valid := CLR;
  end;
  if grant = SWP & active & sweep_addr < FRAME_BEATS & credit > 0 then
    op_valid := SWP;
    issued := true;
    credit := credit - 1;
    sweep_addr := sweep_addr + 1;
  end;

  -- bounded wait of a sweep that holds a credit
  if active & !isundefined(sweep_addr) then
    if sweep_addr < FRAME_BEATS & credit > 0 & !issued then
      sweep_wait := sweep_wait + 1;
    else
      sweep_wait := 0;
    end;
  end;

  -- run stream and frame request
  if push > 0 then
    runs[run_count] := push;
    run_count := run_count + 1;
  end;
  if raise then
    frame_req := true;
  end;

  -- owner select is the grant, one cycle late
  if grant != IDLE then
    owner_q := grant;
  end;

  -- arbiter
  switch arbiter
  case CLEARING:
    if clear_addr = CLEAR_WORDS-1 then
      undefine clear_addr;
      arbiter := CLEAR_DRAIN;
      counter := CLR_GAP;
    else
      clear_addr := clear_addr + 1;
    end;
  case CLEAR_DRAIN:
    counter := counter - 1;
    if counter = 0 then
      undefine counter;
      arbiter := DEPOSIT;
      clear_done := true;
    end;
  case DEPOSIT:
    if request & !active & clear_done then
      frame_active := true;
      sweep_addr := 0;
      beats_out := 0;
      sweep_wait := 0;
      ready_held := true;
      arbiter := TO_SWEEP;
      counter := DEP_GAP;
    end;
  case TO_SWEEP:
    counter := counter - 1;
    if counter = 0 then
      undefine counter;
      arbiter := SWEEP;
    end;
  case SWEEP:
    if sweep_addr = FRAME_BEATS
       | (policy = ECO & runs_now >= ECO_THRESHOLD) then
      arbiter := TO_DEPOSIT;
      counter := SWP_GAP;
    end;
  case TO_DEPOSIT:
    counter := counter - 1;
    if counter = 0 then
      if !isundefined(sweep_addr) & sweep_addr < FRAME_BEATS then
        arbiter := BURST;
        counter := BURST_MAX;
      else
        undefine counter;
        arbiter := DEPOSIT;
      end;
    end;
  case BURST:
    counter := counter - 1;
    if counter = 0 | runs_now = 0 then
      arbiter := TO_SWEEP;
      counter := DEP_GAP;
    end;
  end;

  if !frame_active then
    undefine sweep_wait;
    undefine ready_held;
  end;
end;

ruleset p : Policy do
  startstate "reset"
    policy := p;
    undefine runs;
    run_count := 0;
    head_issued := 0;
    dep_beat := false;
    op_valid := IDLE;
    owner_q := CLR;
    r_stage := IDLE;
    a_stage := IDLE;
    w_stage := IDLE;
    p_stage := IDLE;
    arbiter := CLEARING;
    undefine counter;
    clear_addr := 0;
    clear_done := false;
    frame_req := false;
    frame_active := false;
    undefine sweep_addr;
    undefine beats_out;
    credit := OUT_DEPTH;
    out_count := 0;
    undefine sweep_wait;
    undefine ready_held;
  end;
end;

-- One rule is one clk_rast cycle; the run stream, map_ready and frame_req are free

ruleset push : 0..GROUPS_MAX; map_ready : boolean; raise : boolean do
  rule "cycle"
    (push = 0 | (clear_done & run_count < RUN_DEPTH))
    & (!raise | !frame_req)
  ==>
    Cycle(push, map_ready, raise);
  end;
end;

-- Properties

invariant "deposit and sweep never in flight together"
  !((DepositWindow(r_stage) | DepositWindow(a_stage) | DepositWindow(w_stage))
    & (r_stage = SWP | a_stage = SWP | w_stage = SWP | p_stage = SWP));

invariant "deposit and sweep ops never both in front of the mux"
  !(dep_beat & op_valid != IDLE);

invariant "output FIFO credits add up"
  credit + out_count
    + (r_stage = SWP ? 1 : 0) + (a_stage = SWP ? 1 : 0) + (w_stage = SWP ? 1 : 0)
    + (op_valid = SWP ? 1 : 0) = OUT_DEPTH;

invariant "sweep holding a credit waits a bounded time"
  !frame_active
  | sweep_wait <= (policy = BASE ? BASE_WAIT : ECO_WAIT);

invariant "sweep never starves for credit with map_ready held high"
  !frame_active | arbiter != SWEEP | !ready_held
  | sweep_addr = FRAME_BEATS | credit > 0;

liveness "frame completes"
  !frame_active;

liveness "runs drain"
  run_count = 0 & !dep_beat;
