-- Header cache tag pipeline

-- The cache is shrunk to SETS sets and TAGS tags of four-place lines. One rule
-- is one core clock cycle. Its parameters are the cycle's inputs: a header
-- arriving from the deserializer (or none), hdr_ready and a flush write.
--
-- Stages: T reads the tag word (the tag SRAM has one port, so only in a cycle
-- in which W does not write), C decides from it, and W writes the tag word and
-- the header in the next cycle. The write-back unit reads a line from the data
-- SRAM one place a cycle into the hdr_* output register. A spec-level cache
-- (abstract) takes each header in the order it enters T and queues the line
-- write-backs that the contract requires. The output is compared with it.

const
  SETS: 1;
  TAGS: 2;
  PLACES: 4;
  QUEUE: SETS + 4;

  -- cycles after a header before the deserializer can deliver the next
  GAP: 3;

  -- give C the tag word that W writes in the same cycle
  BYPASS: true;

  -- keep a header out of T while the op ahead of it writes its set
  SET_STALL: false;

  -- hold C while the write-back unit still reads the line of its set
  WB_HOLD: true;

type
  set_t: 0..SETS - 1;
  tag_t: scalarset(TAGS);
  place_t: 0..PLACES - 1;
  walk_t: 0..SETS;
  gap_t: 0..GAP;
  queue_t: 0..QUEUE;
  kind_t: enum { INSERT, FLUSH };

  word_t: record
    valid: boolean;
    tag: tag_t;
    present: array [place_t] of boolean;
  end;

  line_t: record
    set: set_t;
    tag: tag_t;
    present: array [place_t] of boolean;
  end;

  op_t: record
    valid: boolean;
    kind: kind_t;
    set: set_t;
    tag: tag_t;
    place: place_t;
    word: word_t;
  end;

  write_t: record
    valid: boolean;
    set: set_t;
    tag: tag_t;
    place: place_t;
    write_data: boolean;
    word: word_t;
    load_wb: boolean;
    line: line_t;
  end;

  wb_t: record
    busy: boolean;
    line: line_t;
    place: place_t;
  end;

  beat_t: record
    valid: boolean;
    set: set_t;
    tag: tag_t;
    place: place_t;
    strobe: boolean;
    data: tag_t;
  end;

  input_t: record
    valid: boolean;
    set: set_t;
    tag: tag_t;
    place: place_t;
  end;

var
  -- tables
  tags: array [set_t] of word_t;
  data: array [set_t] of array [place_t] of tag_t;

  -- pipeline
  header_in: input_t;
  gap: gap_t;
  t_op: op_t;
  c_op: op_t;
  w_op: write_t;
  wb: wb_t;
  out: beat_t;
  flushing: boolean;
  walk: walk_t;

  -- spec-level cache and the write-backs it expects
  abstract: array [set_t] of word_t;
  expected: array [0..QUEUE - 1] of line_t;
  expected_count: queue_t;
  expected_place: place_t;

-- helpers

function all_present(present: array [place_t] of boolean): boolean;
begin
  return forall p: place_t do present[p] end;
end;

procedure clear_word(var word: word_t);
begin
  word.valid := false;
  undefine word.tag;
  for p: place_t do
    word.present[p] := false;
  end;
end;

procedure clear_op(var op: op_t);
begin
  op.valid := false;
  undefine op.kind;
  undefine op.set;
  undefine op.tag;
  undefine op.place;
  clear_word(op.word);
end;

procedure clear_write(var op: write_t);
begin
  op.valid := false;
  undefine op.set;
  undefine op.tag;
  undefine op.place;
  op.write_data := false;
  clear_word(op.word);
  op.load_wb := false;
  undefine op.line;
end;

procedure clear_input();
begin
  header_in.valid := false;
  undefine header_in.set;
  undefine header_in.tag;
  undefine header_in.place;
end;

procedure clear_out();
begin
  out.valid := false;
  undefine out.set;
  undefine out.tag;
  undefine out.place;
  out.strobe := false;
  undefine out.data;
end;

procedure clear_wb();
begin
  wb.busy := false;
  undefine wb.line;
  undefine wb.place;
end;

procedure expect(set: set_t; word: word_t);
begin
  if expected_count = QUEUE then
    error "checker queue full";
  end;
  expected[expected_count].set := set;
  expected[expected_count].tag := word.tag;
  expected[expected_count].present := word.present;
  expected_count := expected_count + 1;
end;

-- apply one header to the spec-level cache
procedure abstract_insert(set: set_t; tag: tag_t; place: place_t);
begin
  if abstract[set].valid & abstract[set].tag != tag then
    expect(set, abstract[set]);
    clear_word(abstract[set]);
  end;
  if !abstract[set].valid then
    abstract[set].valid := true;
    abstract[set].tag := tag;
  end;
  abstract[set].present[place] := true;
  if all_present(abstract[set].present) then
    expect(set, abstract[set]);
    clear_word(abstract[set]);
  end;
end;

procedure abstract_flush();
begin
  for s: set_t do
    if abstract[s].valid then
      expect(s, abstract[s]);
      clear_word(abstract[s]);
    end;
  end;
end;

-- compare a beat taken on hdr_* with the expected line
procedure check_beat();
var head: line_t;
begin
  if expected_count = 0 then
    error "line written back that the contract does not require";
  end;
  head := expected[0];
  if out.set != head.set | out.tag != head.tag | out.place != expected_place then
    error "line or beat out of order";
  end;
  if out.strobe != head.present[out.place] then
    error "header strobe differs from the presence mask";
  end;
  if out.strobe then
    if out.data != head.tag then
      error "beat carries a header of another line";
    end;
  end;
  if expected_place = PLACES - 1 then
    for i: 0..QUEUE - 2 do
      expected[i] := expected[i + 1];
    end;
    undefine expected[QUEUE - 1];
    expected_count := expected_count - 1;
    expected_place := 0;
  else
    expected_place := expected_place + 1;
  end;
end;

function quiet(): boolean;
begin
  return !header_in.valid & !t_op.valid & !c_op.valid & !w_op.valid &
         !wb.busy & !out.valid & !flushing & expected_count = 0;
end;

-- start

startstate "reset"
begin
  for s: set_t do
    clear_word(tags[s]);
    clear_word(abstract[s]);
    for p: place_t do
      undefine data[s][p];
    end;
  end;
  clear_input();
  gap := 0;
  clear_op(t_op);
  clear_op(c_op);
  clear_write(w_op);
  clear_wb();
  clear_out();
  flushing := false;
  walk := 0;
  undefine expected;
  expected_count := 0;
  expected_place := 0;
end;

-- one clock cycle

procedure cycle(arriving: input_t; ready: boolean; flush_write: boolean);
  var
    w: write_t;
    c: op_t;
    taken: boolean;
    data_port: boolean;
    word: word_t;
    complete: boolean;
    wb_free: boolean;
    hold: boolean;
  begin
    w := w_op;
    c := c_op;

    -- take the output beat
    taken := out.valid & ready;
    if taken then
      check_beat();
      clear_out();
    end;

    -- W: write the tag word and the header
    data_port := false;
    if w.valid then
      tags[w.set] := w.word;
      if w.write_data then
        if wb.busy & wb.line.set = w.set & wb.line.present[w.place] & wb.place <= w.place then
          error "header written over a line place not yet written back";
        end;
        data[w.set][w.place] := w.tag;
        data_port := true;
      end;
    end;
    clear_write(w_op);

    -- write-back unit: one place a cycle, waiting for the data port
    if wb.busy & !out.valid then
      if !(wb.line.present[wb.place] & data_port) then
        out.valid := true;
        out.set := wb.line.set;
        out.tag := wb.line.tag;
        out.place := wb.place;
        out.strobe := wb.line.present[wb.place];
        if out.strobe then
          if isundefined(data[wb.line.set][wb.place]) then
            error "write-back reads a place that holds no header";
          end;
          out.data := data[wb.line.set][wb.place];
          undefine data[wb.line.set][wb.place];
        end;
        if wb.place = PLACES - 1 then
          clear_wb();
        else
          wb.place := wb.place + 1;
        end;
      end;
    end;

    -- W hands a completed or flushed line to the write-back unit
    if w.valid & w.load_wb then
      if wb.busy then
        error "write-back unit loaded while busy";
      end;
      wb.busy := true;
      wb.line := w.line;
      wb.place := 0;
    end;

    -- C: decide from the tag word, or the one W writes this cycle
    if c.valid then
      word := c.word;
      if BYPASS & w.valid & w.set = c.set then
        word := w.word;
      end;
      c_op.word := word;
      wb_free := !wb.busy & !(w.valid & w.load_wb);
      hold := WB_HOLD & wb.busy & wb.line.set = c.set;

      if hold then
        -- wait for the old line of this set to leave the data SRAM
      elsif c.kind = INSERT then
        if word.valid & word.tag != c.tag then

          -- evict: start the old line's write-back, then allocate
          if wb_free then
            wb.busy := true;
            wb.line.set := c.set;
            wb.line.tag := word.tag;
            wb.line.present := word.present;
            wb.place := 0;
            clear_word(c_op.word);
          end;
        else
          if !word.valid then
            clear_word(word);
            word.valid := true;
            word.tag := c.tag;
          end;
          word.present[c.place] := true;
          complete := all_present(word.present);
          if !complete | wb_free then
            w_op.valid := true;
            w_op.set := c.set;
            w_op.tag := c.tag;
            w_op.place := c.place;
            w_op.write_data := true;
            w_op.load_wb := complete;
            if complete then
              w_op.line.set := c.set;
              w_op.line.tag := c.tag;
              w_op.line.present := word.present;
              clear_word(w_op.word);
            else
              w_op.word := word;
            end;
            clear_op(c_op);
          end;
        end;
      else

        -- flush: write a valid line back and clear its tag word
        if !word.valid then
          clear_op(c_op);
        elsif wb_free then
          w_op.valid := true;
          w_op.set := c.set;
          w_op.load_wb := true;
          w_op.line.set := c.set;
          w_op.line.tag := word.tag;
          w_op.line.present := word.present;
          clear_word(w_op.word);
          clear_op(c_op);
        end;
      end;
    end;

    -- T: read the tag word when the port is free and C is empty
    if t_op.valid & !c_op.valid & !w.valid then
      if !(SET_STALL & w_op.valid & w_op.set = t_op.set) then
        c_op := t_op;
        c_op.word := tags[t_op.set];
        clear_op(t_op);
      end;
    end;

    -- fill T from the flush walk or from the input register
    if !t_op.valid then
      if flushing then
        if walk < SETS then
          t_op.valid := true;
          t_op.kind := FLUSH;
          t_op.set := walk;
          walk := walk + 1;
        end;
      elsif header_in.valid then
        t_op.valid := true;
        t_op.kind := INSERT;
        t_op.set := header_in.set;
        t_op.tag := header_in.tag;
        t_op.place := header_in.place;
        abstract_insert(header_in.set, header_in.tag, header_in.place);
        clear_input();
      end;
    end;

    -- a header arrives from the deserializer
    if arriving.valid then
      if header_in.valid | gap > 0 then
        error "header arrives before the deserializer can deliver it";
      end;
      header_in := arriving;
      gap := GAP;
    elsif gap > 0 then
      gap := gap - 1;
    end;

    -- CONTROL.flush written with 1
    if flush_write then
      flushing := true;
      walk := 0;
      abstract_flush();
    end;

    -- flush done once its last line has been taken
    if flushing & walk = SETS & !t_op.valid & !c_op.valid & !w_op.valid & !wb.busy & !out.valid then
      for s: set_t do
        if tags[s].valid | abstract[s].valid then
          error "line left in the cache after a flush";
        end;
      end;
      if expected_count != 0 then
        error "flush done before its lines were written back";
      end;
      flushing := false;
      walk := 0;
    end;
  end;

ruleset ready: boolean; flush_write: boolean do
  rule "cycle without a header"
    !flush_write | !flushing
  ==>
  var arriving: input_t;
  begin
    arriving.valid := false;
    cycle(arriving, ready, flush_write);
  end;
end;

ruleset set: set_t; tag: tag_t; place: place_t; ready: boolean; flush_write: boolean do
  rule "cycle with a header arriving"
    !header_in.valid & gap = 0 & (!flush_write | !flushing)
  ==>
  var arriving: input_t;
  begin
    arriving.valid := true;
    arriving.set := set;
    arriving.tag := tag;
    arriving.place := place;
    cycle(arriving, ready, flush_write);
  end;
end;

-- checks

invariant "tag table matches the contract when quiet"
  !quiet() |
  forall s: set_t do
    tags[s].valid = abstract[s].valid &
    (!tags[s].valid |
     (tags[s].tag = abstract[s].tag &
      forall p: place_t do
        tags[s].present[p] = abstract[s].present[p] &
        (tags[s].present[p] -> (!isundefined(data[s][p]) & data[s][p] = tags[s].tag))
      end))
  end;

liveness "the cache can always go quiet"
  quiet();
