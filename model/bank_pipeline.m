-- Bank lane pipeline: clear, deposit read-modify-write, sweep read and decay write-back

const
  WORDS     : 2;
  CELL_MAX  : 3;
  DEP_MAX   : 4;
  UNKNOWN   : 4;
  SHIFT_MAX : 1;

  -- Idle R slots after the last op of one side before the other side may issue
  DEP_GAP   : 2;
  SWP_GAP   : 3;
  CLR_GAP   : 2;

  ECO_HANDOVER : true;

type
  Addr  : 0..WORDS-1;
  Cell  : 0..CELL_MAX;
  CellX : 0..UNKNOWN;
  Dep   : 0..DEP_MAX;
  Shift : 0..SHIFT_MAX;
  Count : 0..3;
  Kind  : enum { IDLE, DEP, SWP, CLR };
  Phase : enum { CLEARING, CLEAR_DRAIN, DEPOSIT, DEP_DRAIN, SWEEPING, SWP_DRAIN };

  -- data is the sum (DEP), zero (CLR), RAW in W or the decayed word in P (SWP).
  -- expect is the reference value the op must write, except for SWP in R, A
  -- and W, where it is the value the sweep must read.
  Stage : record
    kind    : Kind;
    addr    : Addr;
    dep     : Dep;
    data    : Cell;
    expect  : Cell;
    match_w : boolean;
    match_l : boolean;
    dout    : CellX;
  end;

var
  mem         : array [Addr] of CellX;
  reference   : array [Addr] of CellX;
  r_stage     : Stage;
  a_stage     : Stage;
  w_stage     : Stage;
  l_stage     : Stage;
  p_stage     : Stage;
  owner_q     : Kind;
  phase       : Phase;
  drain       : Count;
  op_addr     : Addr;
  decay_shift : Shift;

function Saturate(sum : 0..CELL_MAX+DEP_MAX) : Cell;
begin
  if sum > CELL_MAX then
    return CELL_MAX;
  end;
  return sum;
end;

function Decay(cell : Cell; shift : Shift) : Cell;
var
  loss : Cell;
begin
  if shift = 0 | cell = 0 then
    return cell;
  end;
  loss := cell >> shift;
  if loss = 0 then
    loss := 1;
  end;
  return cell - loss;
end;

procedure Empty(var stage : Stage);
begin
  undefine stage;
  stage.kind := IDLE;
end;

function Reads(kind : Kind) : boolean;
begin
  return kind = DEP | kind = SWP;
end;

function DepositWindow(kind : Kind) : boolean;
begin
  return kind = DEP | kind = CLR;
end;

procedure Cycle(kind : Kind; addr : Addr; dep : Dep);
var
  next_r     : Stage;
  next_a     : Stage;
  next_w     : Stage;
  next_l     : Stage;
  next_p     : Stage;
  old        : CellX;
  write_en   : boolean;
  write_addr : Addr;
  write_data : Cell;
begin
  Empty(next_r);
  Empty(next_a);
  Empty(next_w);
  Empty(next_l);
  Empty(next_p);

  -- port 0 sample
  write_en := false;
  if DepositWindow(w_stage.kind) then
    assert w_stage.data = w_stage.expect "deposit or clear write differs from the reference";
    write_en := true;
    write_addr := w_stage.addr;
    write_data := w_stage.data;
  end;
  if p_stage.kind = SWP then
    assert !write_en "two writes on port 0 in one cycle";
    assert p_stage.data = p_stage.expect "decay write differs from the reference";
    write_en := true;
    write_addr := p_stage.addr;
    write_data := p_stage.data;
  end;

  -- add cycle
  switch a_stage.kind
  case DEP:
    if a_stage.match_w then
      assert w_stage.kind = DEP "W forward without a deposit in W";
      old := w_stage.data;
    elsif a_stage.match_l then
      assert l_stage.kind = DEP "L forward without a deposit in L";
      old := l_stage.data;
    else
      old := a_stage.dout;
    end;
    assert old != UNKNOWN "deposit adds to undefined read data";
    next_w.kind := DEP;
    next_w.addr := a_stage.addr;
    next_w.data := Saturate(old + a_stage.dep);
    next_w.expect := a_stage.expect;
  case CLR:
    next_w.kind := CLR;
    next_w.addr := a_stage.addr;
    next_w.data := 0;
    next_w.expect := a_stage.expect;
  case SWP:
    assert a_stage.dout != UNKNOWN "sweep captures undefined read data";
    assert a_stage.dout = a_stage.expect "sweep beat differs from the reference";
    next_w.kind := SWP;
    next_w.addr := a_stage.addr;
    next_w.data := a_stage.dout;
    next_w.expect := a_stage.expect;
  else
  end;

  -- write stage
  switch w_stage.kind
  case DEP, CLR:
    next_l.kind := w_stage.kind;
    next_l.addr := w_stage.addr;
    next_l.data := w_stage.data;
  case SWP:
    next_p.kind := SWP;
    next_p.addr := w_stage.addr;
    next_p.data := Decay(w_stage.data, decay_shift);
    next_p.expect := Decay(w_stage.expect, decay_shift);
  else
  end;

  -- read stage, compares one stage early
  if r_stage.kind != IDLE then
    next_a.kind := r_stage.kind;
    next_a.addr := r_stage.addr;
    next_a.expect := r_stage.expect;
  end;
  if r_stage.kind = DEP then
    next_a.dep := r_stage.dep;
    next_a.match_w := a_stage.kind = DEP & a_stage.addr = r_stage.addr;
    next_a.match_l := w_stage.kind = DEP & w_stage.addr = r_stage.addr;
  end;
  if Reads(r_stage.kind) then
    if write_en & write_addr = r_stage.addr then
      next_a.dout := UNKNOWN;
    else
      next_a.dout := mem[r_stage.addr];
    end;
  end;

  -- macro write lands before the next read sample
  if write_en then
    mem[write_addr] := write_data;
  end;

  -- R mux and reference
  if kind != IDLE then
    assert kind = owner_q "op issued by a side that does not own the lane";
    next_r.kind := kind;
    next_r.addr := addr;
    switch kind
    case DEP:
      assert reference[addr] != UNKNOWN "deposit before the clear";
      next_r.dep := dep;
      reference[addr] := Saturate(reference[addr] + dep);
      next_r.expect := reference[addr];
    case CLR:
      reference[addr] := 0;
      next_r.expect := 0;
    case SWP:
      assert reference[addr] != UNKNOWN "sweep before the clear";
      next_r.expect := reference[addr];
      reference[addr] := Decay(reference[addr], decay_shift);
    end;
  end;

  r_stage := next_r;
  a_stage := next_a;
  w_stage := next_w;
  l_stage := next_l;
  p_stage := next_p;
end;

-- Owner hand-over

procedure Handover();
begin
  undefine drain;
  switch phase
  case CLEAR_DRAIN, SWP_DRAIN:
    phase := DEPOSIT;
    owner_q := DEP;
  case DEP_DRAIN:
    phase := SWEEPING;
    owner_q := SWP;
    if isundefined(op_addr) then
      op_addr := 0;
    end;
  end;
end;

procedure StartDrain(next_phase : Phase; gap : Count);
begin
  phase := next_phase;
  drain := gap;
  if gap = 0 then
    Handover();
  end;
end;

-- op_addr stays defined while deposits hold the banks in the middle of a frame
procedure Arbiter(issued : Kind; hand : boolean; shift : Shift);
begin
  switch phase
  case CLEARING:
    if op_addr = WORDS-1 then
      undefine op_addr;
      StartDrain(CLEAR_DRAIN, CLR_GAP);
    else
      op_addr := op_addr + 1;
    end;
  case CLEAR_DRAIN, DEP_DRAIN, SWP_DRAIN:
    drain := drain - 1;
    if drain = 0 then
      Handover();
    end;
  case DEPOSIT:
    if hand then
      if isundefined(op_addr) then
        decay_shift := shift;
      end;
      StartDrain(DEP_DRAIN, DEP_GAP);
    end;
  case SWEEPING:
    if issued = SWP & op_addr = WORDS-1 then
      undefine op_addr;
      StartDrain(SWP_DRAIN, SWP_GAP);
    else
      if issued = SWP then
        op_addr := op_addr + 1;
      end;
      if hand then
        StartDrain(SWP_DRAIN, SWP_GAP);
      end;
    end;
  end;

  if (phase = SWP_DRAIN | phase = DEPOSIT) & isundefined(op_addr)
     & r_stage.kind != SWP & a_stage.kind != SWP & w_stage.kind != SWP then
    undefine decay_shift;
  end;
end;

-- Reset: memory holds unknown words, the clear owns the lane

startstate "reset"
  for a : Addr do
    mem[a] := UNKNOWN;
    reference[a] := UNKNOWN;
  end;
  Empty(r_stage);
  Empty(a_stage);
  Empty(w_stage);
  Empty(l_stage);
  Empty(p_stage);
  owner_q := CLR;
  phase := CLEARING;
  undefine drain;
  op_addr := 0;
  undefine decay_shift;
end;

-- One rule is one clk_rast cycle

rule "clear write"
  phase = CLEARING
==>
  Cycle(CLR, op_addr, 0);
  Arbiter(CLR, false, 0);
end;

rule "idle cycle"
  phase != CLEARING
==>
  Cycle(IDLE, 0, 0);
  Arbiter(IDLE, false, 0);
end;

ruleset a : Addr; d : Dep do
  rule "deposit"
    phase = DEPOSIT
  ==>
    Cycle(DEP, a, d);
    Arbiter(DEP, false, 0);
  end;
end;

-- A shift is latched only when a frame starts, not when a paused sweep resumes

ruleset a : Addr; d : Dep; s : Shift do
  rule "deposit, then hand the banks to the sweep"
    phase = DEPOSIT & (isundefined(op_addr) | s = 0)
  ==>
    Cycle(DEP, a, d);
    Arbiter(DEP, true, s);
  end;
end;

ruleset s : Shift do
  rule "hand the banks to the sweep"
    phase = DEPOSIT & (isundefined(op_addr) | s = 0)
  ==>
    Cycle(IDLE, 0, 0);
    Arbiter(IDLE, true, s);
  end;
end;

rule "sweep read"
  phase = SWEEPING
==>
  Cycle(SWP, op_addr, 0);
  Arbiter(SWP, false, 0);
end;

-- ECO: deposits take the banks back in the middle of a frame

rule "sweep read, then hand the banks to deposits"
  ECO_HANDOVER & phase = SWEEPING & op_addr < WORDS-1
==>
  Cycle(SWP, op_addr, 0);
  Arbiter(SWP, true, 0);
end;

rule "hand the banks to deposits"
  ECO_HANDOVER & phase = SWEEPING
==>
  Cycle(IDLE, 0, 0);
  Arbiter(IDLE, true, 0);
end;

-- Properties

invariant "deposit and sweep never in flight together"
  !((DepositWindow(r_stage.kind) | DepositWindow(a_stage.kind) | DepositWindow(w_stage.kind))
    & (r_stage.kind = SWP | a_stage.kind = SWP | w_stage.kind = SWP | p_stage.kind = SWP));

invariant "settled words equal the reference"
  forall a : Addr do
    (r_stage.kind != IDLE & r_stage.addr = a)
    | (a_stage.kind != IDLE & a_stage.addr = a)
    | (w_stage.kind != IDLE & w_stage.addr = a)
    | (p_stage.kind != IDLE & p_stage.addr = a)
    | mem[a] = reference[a]
  end;

liveness "banks return to deposits"
  phase = DEPOSIT;
