-- Tag pipeline cycle model

const
  TAG_COUNT: 2;
  MAX_UNITS: 2;
  TICKS: 3;
  LIMIT_COUNT: 2;
  STAMPS: 2;

  -- Bypass switches, each cleared by one expected-failure run
  FORWARD_W2: true;
  SWEEP_BYPASS: true;

  -- Termination check, set by the separate liveness run only
  CHECK_LIVENESS: false;

type
  tag_t: 0 .. TAG_COUNT - 1;
  units_t: 0 .. MAX_UNITS;
  count_t: 0 .. MAX_UNITS;
  stamp_t: 0 .. STAMPS - 1;
  tick_t: 0 .. TICKS - 1;
  counter_t: 0 .. TAG_COUNT * TICKS - 1;
  walk_t: 0 .. TAG_COUNT + 1;
  limit_t: 0 .. LIMIT_COUNT - 1;
  kind_t: enum { REQUEST, DATA_COMPLETION, END_COMPLETION, MISMATCH };

  word3_t: record
    outstanding: boolean;
    remaining: units_t;
    completions: count_t;
  end;

  -- Word 0 (request timestamp) also stands for words 1 and 2
  entry_t: record
    word0: stamp_t;
    word3: word3_t;
  end;

  shadow_t: record
    valid: boolean;
    issued: tick_t;
  end;

  slot_t: record
    valid: boolean;
    index: tag_t;
  end;

  read_t: record
    valid: boolean;
    index: tag_t;
    data: entry_t;
  end;

  forward_t: record
    enable: boolean;
    index: tag_t;
    all_words: boolean;
    data: entry_t;
  end;

  write_t: record
    enable: boolean;
    index: tag_t;
    all_words: boolean;
    data: entry_t;
    shadow_enable: boolean;
    shadow: shadow_t;
  end;

  reference_t: record
    outstanding: boolean;
    remaining: units_t;
    completions: count_t;
    word0: stamp_t;
    issued: tick_t;
  end;

  verdict_t: record
    mismatch: boolean;
    duplicate: boolean;
    unexpected: boolean;
    paired: boolean;
    ends: boolean;
    remaining_before: units_t;
    remaining: units_t;
    completions: count_t;
    word0: stamp_t;
  end;

var
  scrambling: boolean;
  header_seen: boolean;

  -- Clear walk position. TAG_COUNT marks the edge that samples the header of
  -- cycle 0, and TAG_COUNT + 1 the ready state.
  walk: walk_t;

  -- Cycle counter, n in cycle n, held at 0 until ready
  counter: counter_t;

  -- Pipeline registers
  intake: slot_t;
  decode: slot_t;
  read_stage: read_t;
  w: write_t;
  w1: forward_t;
  w2: forward_t;

  -- Macros
  -- The tag macros hold every write latched up to the edge before the
  -- previous one. The write latched on the previous edge is still in W1 and
  -- lands at the start of the next cycle, after the read that it races.
  table: array [tag_t] of entry_t;
  shadow: array [tag_t] of shadow_t;

  -- Atomic reference, applied in header order at the update stage
  reference: array [tag_t] of reference_t;

function limit(k: limit_t): tick_t;
begin
  return k + 1;
end;

function age(now: tick_t; issued: tick_t): tick_t;
begin
  return (now + TICKS - issued) % TICKS;
end;

function no_verdict(): verdict_t;
var
  verdict: verdict_t;
begin
  verdict.mismatch := false;
  verdict.duplicate := false;
  verdict.unexpected := false;
  verdict.paired := false;
  verdict.ends := false;
  undefine verdict.remaining_before;
  undefine verdict.remaining;
  undefine verdict.completions;
  undefine verdict.word0;
  return verdict;
end;

function no_write(): write_t;
var
  write: write_t;
begin
  undefine write;
  write.enable := false;
  write.shadow_enable := false;
  return write;
end;

function no_forward(): forward_t;
var
  forward: forward_t;
begin
  undefine forward;
  forward.enable := false;
  return forward;
end;

-- Pairing rules, used by both the block and the reference
function verdict_of(kind: kind_t; units: units_t; stamp: stamp_t; view: entry_t): verdict_t;
var
  verdict: verdict_t;
begin
  verdict := no_verdict();
  switch kind
  case MISMATCH:
    verdict.mismatch := true;
  case REQUEST:
    verdict.duplicate := view.word3.outstanding;
    verdict.remaining := units;
    verdict.completions := 0;
    verdict.word0 := stamp;
  else
    if !view.word3.outstanding then
      verdict.unexpected := true;
    else
      verdict.paired := true;
      if !isundefined(view.word0) then
        verdict.word0 := view.word0;
      end;
      verdict.completions := view.word3.completions + 1;
      verdict.remaining_before := view.word3.remaining;
      if kind = END_COMPLETION | units >= view.word3.remaining then
        verdict.ends := true;
      else
        verdict.remaining := view.word3.remaining - units;
      end;
    end;
  end;
  return verdict;
end;

function reference_view(x: tag_t): entry_t;
var
  view: entry_t;
begin
  undefine view;
  view.word3.outstanding := reference[x].outstanding;
  if reference[x].outstanding then
    view.word0 := reference[x].word0;
    view.word3.remaining := reference[x].remaining;
    view.word3.completions := reference[x].completions;
  end;
  return view;
end;

-- Forwarding: oldest first, so that the newest hit wins
function forwarded(x: tag_t; data: entry_t): entry_t;
var
  view: entry_t;
begin
  view := data;
  if FORWARD_W2 & w2.enable & w2.index = x then
    view.word3 := w2.data.word3;
    if w2.all_words then
      view.word0 := w2.data.word0;
    end;
  end;
  if w1.enable & w1.index = x then
    view.word3 := w1.data.word3;
    if w1.all_words then
      view.word0 := w1.data.word0;
    end;
  end;
  if w.enable & w.index = x then
    view.word3 := w.data.word3;
    if w.all_words then
      view.word0 := w.data.word0;
    end;
  end;
  return view;
end;

function replaces(used: boolean; enable: boolean; index: tag_t; all_words: boolean;
                  x: tag_t; word0: boolean): boolean;
begin
  return used & enable & index = x & (all_words | !word0);
end;

-- Write-back register contents for one judged header
function write_of(x: tag_t; kind: kind_t; verdict: verdict_t; issued: tick_t): write_t;
var
  write: write_t;
begin
  write := no_write();
  if kind = REQUEST then
    write.enable := true;
    write.index := x;
    write.all_words := true;
    write.data.word0 := verdict.word0;
    write.data.word3.outstanding := true;
    write.data.word3.remaining := verdict.remaining;
    write.data.word3.completions := 0;
    write.shadow_enable := true;
    write.shadow.valid := true;
    write.shadow.issued := issued;
  elsif verdict.paired then
    write.enable := true;
    write.index := x;
    write.all_words := false;
    write.data.word3.outstanding := !verdict.ends;
    if !verdict.ends then
      write.data.word3.remaining := verdict.remaining;
      write.data.word3.completions := verdict.completions;
    else
      write.shadow_enable := true;
      write.shadow.valid := false;
    end;
  end;
  return write;
end;

function clear_write(x: tag_t): write_t;
var
  write: write_t;
begin
  write := no_write();
  write.enable := true;
  write.index := x;
  write.all_words := false;
  write.data.word3.outstanding := false;
  write.shadow_enable := true;
  write.shadow.valid := false;
  return write;
end;

procedure settle(x: tag_t; kind: kind_t; verdict: verdict_t; issued: tick_t);
begin
  if kind = REQUEST then
    reference[x].outstanding := true;
    reference[x].remaining := verdict.remaining;
    reference[x].completions := 0;
    reference[x].word0 := verdict.word0;
    reference[x].issued := issued;
  elsif verdict.paired then
    if verdict.ends then
      undefine reference[x];
      reference[x].outstanding := false;
    else
      reference[x].remaining := verdict.remaining;
      reference[x].completions := verdict.completions;
    end;
  end;
end;

procedure check_verdict(block: verdict_t; truth: verdict_t);
begin
  assert block.mismatch = truth.mismatch
         & block.duplicate = truth.duplicate
         & block.unexpected = truth.unexpected
         & block.paired = truth.paired
    "pairing flags differ from the reference";
  if truth.paired then
    assert block.remaining_before = truth.remaining_before
           & block.ends = truth.ends
           & block.completions = truth.completions
           & (truth.ends | block.remaining = truth.remaining)
      "remaining count or completion count differs from the reference";
    assert !isundefined(block.word0)
           & block.word0 = truth.word0
      "request timestamp differs from the reference";
  end;
end;

function drained(): boolean;
begin
  return !intake.valid & !decode.valid & !read_stage.valid
         & !w.enable & !w.shadow_enable & !w1.enable & !w2.enable;
end;

-- Reset: flops cleared, macros left for scan to scramble

startstate "core reset asserted"
begin
  scrambling := true;
  walk := 0;
  counter := 0;
  header_seen := false;
  undefine intake;
  intake.valid := false;
  undefine decode;
  decode.valid := false;
  undefine read_stage;
  read_stage.valid := false;
  w := no_write();
  w1 := no_forward();
  w2 := no_forward();
  for x: tag_t do
    undefine table[x];
    table[x].word3.outstanding := false;
    undefine shadow[x];
    shadow[x].valid := false;
    undefine reference[x];
    reference[x].outstanding := false;
  end;
end;

ruleset x: tag_t; stamp: stamp_t; remaining: units_t; completions: count_t do
  rule "scan leaves tag entry outstanding"
    scrambling
  ==>
  begin
    table[x].word0 := stamp;
    table[x].word3.outstanding := true;
    table[x].word3.remaining := remaining;
    table[x].word3.completions := completions;
  end;
end;

ruleset x: tag_t; issued: tick_t do
  rule "scan leaves shadow entry valid"
    scrambling
  ==>
  begin
    shadow[x].valid := true;
    shadow[x].issued := issued;
  end;
end;

rule "core reset released"
  scrambling
==>
begin
  scrambling := false;
end;

-- Macro port races: bit 0 of read_order keeps the old word 3 and bit 1 the
-- old word 0, and sweep_old keeps the old shadow word
function read_race(read_order: 0 .. 3): boolean;
begin
  return decode.valid & w1.enable & w1.index = decode.index
         & (read_order < 2 | w1.all_words);
end;

function sweep_race(): boolean;
begin
  return !SWEEP_BYPASS & walk = TAG_COUNT + 1 & w.shadow_enable
         & w.index = counter % TAG_COUNT;
end;

-- One core_clk edge, the one that ends cycle counter. The header parameters
-- are chosen when the header reaches the update stage, because no earlier
-- stage looks at more than its tag.

ruleset arrival: 0 .. TAG_COUNT; kind: kind_t; units: 1 .. MAX_UNITS;
        read_order: 0 .. 3; sweep_old: boolean do
  rule "edge"
    -- Header contents, relevant at the update stage only
    ((kind = END_COMPLETION | kind = MISMATCH) -> units = 1)
    & (read_stage.valid | (kind = MISMATCH & units = 1))

    -- Header sampled into the intake register, arrival 0 is none
    & (arrival = 0 | walk >= TAG_COUNT)
    & !scrambling

    -- Port order of the tag macros where W1 hits the read address
    & (read_order = 0 | read_race(read_order))

    -- Port order of the shadow, relevant without the sweep bypass
    & (!sweep_old | sweep_race())
  ==>
  var
    now: tick_t;
    swept: tag_t;
    seen: shadow_t;
    fired: boolean;
    due: boolean;
    view: entry_t;
    verdict: verdict_t;
    expected: verdict_t;
    next_w: write_t;
    next_read: read_t;
    x: tag_t;
    old0: boolean;
    old3: boolean;
    stamp: stamp_t;
    presented: tick_t;
  begin
    now := counter / TAG_COUNT;
    swept := counter % TAG_COUNT;

    -- Coarse time of the cycle in which the header at the update stage was presented
    presented := ((counter + TAG_COUNT * TICKS - 2) % (TAG_COUNT * TICKS)) / TAG_COUNT;

    -- Sweep the shadow entry addressed on this edge
    if walk = TAG_COUNT + 1 then
      seen := shadow[swept];
      if w.shadow_enable & w.index = swept & (SWEEP_BYPASS | !sweep_old) then
        seen := w.shadow;
      end;
      for k: limit_t do
        fired := seen.valid & age(now, seen.issued) = limit(k);
        due := reference[swept].outstanding & age(now, reference[swept].issued) = limit(k);
        assert !fired | due "false timeout";
        assert fired | !due "lost timeout";
      end;
    end;

    -- Update stage, or the clear walk, loads W
    if walk < TAG_COUNT then
      assert !read_stage.valid "header accepted during the clear walk";
      next_w := clear_write(walk);
    elsif read_stage.valid then
      x := read_stage.index;
      -- A request on a live entry gets the other timestamp, so that a mix-up
      -- of the two requests shows
      stamp := 0;
      if kind = REQUEST & reference[x].outstanding then
        stamp := (reference[x].word0 + 1) % STAMPS;
      end;
      view := forwarded(x, read_stage.data);
      verdict := verdict_of(kind, units, stamp, view);
      expected := verdict_of(kind, units, stamp, reference_view(x));
      check_verdict(verdict, expected);
      settle(x, kind, expected, presented);
      if kind = MISMATCH then
        next_w := no_write();
      else
        next_w := write_of(x, kind, verdict, presented);
      end;
    else
      next_w := no_write();
    end;

    -- Shadow port 0 writes W after the sweep has taken its word
    if w.shadow_enable then
      shadow[w.index] := w.shadow;
    end;

    -- Read data registered: the tag read of the decode stage header raced W1
    old3 := read_order % 2 = 1;
    old0 := read_order >= 2;
    undefine next_read;
    next_read.valid := decode.valid;
    if decode.valid then
      next_read.index := decode.index;
      next_read.data := table[decode.index];
      if w1.enable & w1.index = decode.index then
        if !old3 then
          next_read.data.word3 := w1.data.word3;
        end;
        if w1.all_words & !old0 then
          next_read.data.word0 := w1.data.word0;
        end;
      end;

      -- Drop the words that forwarding replaces at the update stage
      if replaces(FORWARD_W2, w1.enable, w1.index, w1.all_words, decode.index, false)
         | replaces(true, w.enable, w.index, w.all_words, decode.index, false)
         | replaces(true, next_w.enable, next_w.index, next_w.all_words, decode.index, false) then
        undefine next_read.data.word3;
      end;
      if replaces(FORWARD_W2, w1.enable, w1.index, w1.all_words, decode.index, true)
         | replaces(true, w.enable, w.index, w.all_words, decode.index, true)
         | replaces(true, next_w.enable, next_w.index, next_w.all_words, decode.index, true) then
        undefine next_read.data.word0;
      end;
    end;

    -- Tag port 0 write lands
    if w1.enable then
      table[w1.index].word3 := w1.data.word3;
      if w1.all_words then
        table[w1.index].word0 := w1.data.word0;
      end;
      if !table[w1.index].word3.outstanding then
        undefine table[w1.index];
        table[w1.index].word3.outstanding := false;
      end;
    end;

    -- Forwarding registers shift, and W2 is kept only for the header it serves
    if FORWARD_W2 & w1.enable & next_read.valid & next_read.index = w1.index then
      w2 := w1;
    else
      w2 := no_forward();
    end;
    if w.enable then
      w1.enable := true;
      w1.index := w.index;
      w1.all_words := w.all_words;
      w1.data := w.data;
    else
      w1 := no_forward();
    end;
    w := next_w;

    read_stage := next_read;
    decode := intake;
    undefine intake;
    intake.valid := arrival > 0;
    if arrival > 0 then
      intake.index := arrival - 1;
      header_seen := true;
    end;

    if walk = TAG_COUNT + 1 then
      counter := (counter + 1) % (TAG_COUNT * TICKS);
    else
      walk := walk + 1;
    end;
  end;
end;

-- Properties

invariant "clear walk leaves every entry idle"
  (!scrambling & walk = TAG_COUNT + 1 & !header_seen & drained())
  ->
  forall x: tag_t do
    !table[x].word3.outstanding & !shadow[x].valid
  end;

invariant "drained table and shadow agree with the reference"
  (!scrambling & walk = TAG_COUNT + 1 & drained())
  ->
  forall x: tag_t do
    table[x].word3.outstanding = reference[x].outstanding
    & shadow[x].valid = reference[x].outstanding
    & (reference[x].outstanding ->
         table[x].word3.remaining = reference[x].remaining
         & table[x].word3.completions = reference[x].completions
         & table[x].word0 = reference[x].word0
         & shadow[x].issued = reference[x].issued)
  end;

liveness "the table can return to all idle"
  !CHECK_LIVENESS
  | (!scrambling & walk = TAG_COUNT + 1 & drained()
     & forall x: tag_t do
         !reference[x].outstanding
       end);
