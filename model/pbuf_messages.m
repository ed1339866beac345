const
  PORTS: 2;
  QUEUES: 2;
  WORDS: 3;
  BANKS: 1;
  HEADER_CELLS: 1;
  WORD_CELLS: 1;
  MAX_CELLS: 2;
  PACKET_WORDS: 2;
  SLOTS: 1;
  WINDOW: 2;
  SLICE_CELLS: 2;
  INGRESS_CELLS: 2;
  MAP_WRITES: 4;
  RETURNS: 4;
  ARRIVALS: 5;
  PACKETS: 7;

  -- a link write also lands in a header register whose read is in flight
  FORWARD_ON_LOAD: true;

  -- a map read waits a cycle for a write to its word
  READ_WAITS: true;

type
  port_t: scalarset(PORTS);
  queue_t: scalarset(QUEUES);
  word_t: scalarset(WORDS);
  bank_t: scalarset(BANKS);
  ctx_t: scalarset(WINDOW);
  mode_t: enum { ONE_PORT, TWO_PORTS };
  packet_t: scalarset(PACKETS);
  pos_t: 0 .. MAX_CELLS - 1;
  count_t: 0 .. MAX_CELLS;
  slot_t: 0 .. SLOTS - 1;
  index_t: 0 .. PACKET_WORDS - 1;
  cell_t: 0 .. SLICE_CELLS - 1;
  credit_t: 0 .. SLICE_CELLS;

  tag_t: record
    port: port_t;
    queue: queue_t;
  end;

  -- what a cell carries, as the checks see it
  data_t: record
    tag: tag_t;
    packet: packet_t;
    pos: pos_t;
    last: boolean;
  end;

  map_t: record
    written: boolean;
    header: boolean;
    packet: packet_t;
    tag: tag_t;
    cells: count_t;
    next_word: word_t;
    linked: boolean;
    link: word_t;
    banks: array[slot_t] of bank_t;
  end;

  stored_t: record
    live: boolean;
    data: data_t;
  end;

  ingress_cell_t: record
    word: word_t;
    slot: slot_t;
    dead: boolean;
    data: data_t;
  end;

  map_write_kind_t: enum { MW_HEADER, MW_CONT, MW_APPEND };

  map_write_t: record
    kind: map_write_kind_t;
    word: word_t;
    packet: packet_t;
    dead: boolean;
    content: map_t;
  end;

  owner_t: record
    used: boolean;
    packet: packet_t;
  end;

  header_state_t: enum { H_EMPTY, H_LOADING, H_VALID };

  header_reg_t: record
    state: header_state_t;
    word: word_t;
    content: map_t;
  end;

  map_read_t: record
    busy: boolean;
    to_header: boolean;
    port: port_t;
    ctx: ctx_t;
    word: word_t;
    content: map_t;
  end;

  cont_state_t: enum { C_NONE, C_WANT, C_LOADING, C_DONE };

  context_t: record
    busy: boolean;
    tag: tag_t;
    packet: packet_t;
    cells: count_t;
    pos: count_t;
    words: array[index_t] of word_t;
    banks: array[pos_t] of bank_t;
    cont: cont_state_t;
  end;

  return_t: record
    port: port_t;
    data: data_t;
  end;

  slice_cell_t: record
    used: boolean;
    data: data_t;
    next: cell_t;
  end;

  slice_queue_t: record
    cells: 0 .. SLICE_CELLS;
    head: cell_t;
    tail: cell_t;
    complete: 0 .. SLICE_CELLS;
  end;

  slice_t: record
    cell: array[cell_t] of slice_cell_t;
    queue: array[queue_t] of slice_queue_t;
    sending: boolean;
    send_queue: queue_t;
    send_pos: pos_t;
    credit: credit_t;
    credit_flight: credit_t;
  end;

  arrival_t: record
    count: 0 .. ARRIVALS;
    packet: array[0 .. ARRIVALS - 1] of packet_t;
  end;

var
  -- two queues of one port, or one queue on each port
  mode: mode_t;
  tagged: boolean;
  first_tag: tag_t;

  -- ingress
  stopped: boolean;
  in_open: boolean;
  in_tag: tag_t;
  in_packet: packet_t;
  in_cells: count_t;
  in_words: array[index_t] of word_t;
  in_fifo: array[0 .. INGRESS_CELLS - 1] of ingress_cell_t;
  in_count: 0 .. INGRESS_CELLS;

  -- write unit
  wu_open: boolean;
  wu_packet: packet_t;
  wu_tag: tag_t;
  wu_words: array[index_t] of word_t;
  wu_banks: array[pos_t] of bank_t;

  -- rldram and bank map store
  rld: array[bank_t] of array[word_t] of array[slot_t] of stored_t;
  owner: array[word_t] of owner_t;
  packet_used: array[packet_t] of boolean;
  map: array[word_t] of map_t;
  mw: array[0 .. MAP_WRITES - 1] of map_write_t;
  mw_count: 0 .. MAP_WRITES;
  map_read: map_read_t;

  -- order lists
  list_full: array[port_t] of boolean;
  list_head: array[port_t] of word_t;
  list_tail: array[port_t] of word_t;
  header_reg: array[port_t] of header_reg_t;

  -- window and return
  ctx: array[ctx_t] of context_t;
  ret: array[0 .. RETURNS - 1] of return_t;
  ret_count: 0 .. RETURNS;

  slice: array[port_t] of slice_t;

  -- accepted packets of each queue, oldest first
  arrival: array[port_t] of array[queue_t] of arrival_t;

function word_index(pos: pos_t): index_t;
begin
  if pos < HEADER_CELLS then
    return 0;
  end;
  return 1 + (pos - HEADER_CELLS) / WORD_CELLS;
end;

function slot_of(pos: pos_t): slot_t;
begin
  if pos < HEADER_CELLS then
    return pos;
  end;
  return (pos - HEADER_CELLS) % WORD_CELLS;
end;

function word_ends(pos: pos_t; last: boolean): boolean;
begin
  return last | pos + 1 = HEADER_CELLS
       | (pos >= HEADER_CELLS & (pos - HEADER_CELLS) % WORD_CELLS = WORD_CELLS - 1);
end;

function needs_word(pos: pos_t): boolean;
begin
  return pos = 0 | (pos >= HEADER_CELLS & (pos - HEADER_CELLS) % WORD_CELLS = 0);
end;

function word_free(w: word_t): boolean;
begin
  return !owner[w].used;
end;

function unread_in(w: word_t): boolean;
begin
  return exists b: bank_t do exists s: slot_t do rld[b][w][s].live end end;
end;

function same_queue_busy(t: tag_t): boolean;
begin
  return exists c: ctx_t do ctx[c].busy & ctx[c].tag = t end;
end;

function free_ctx_exists(): boolean;
begin
  return exists c: ctx_t do !ctx[c].busy end;
end;

function header_wanted(p: port_t): boolean;
begin
  return list_full[p] & header_reg[p].state = H_EMPTY;
end;

function cont_wanted(c: ctx_t): boolean;
begin
  return ctx[c].busy & ctx[c].cont = C_WANT;
end;

function read_wanted(): boolean;
begin
  return (exists p: port_t do header_wanted(p) end)
       | (exists c: ctx_t do cont_wanted(c) end);
end;

function reserved(p: port_t): credit_t;
var n: 0 .. WINDOW * MAX_CELLS + RETURNS;
begin
  n := 0;
  for c: ctx_t do
    if ctx[c].busy & ctx[c].tag.port = p then
      n := n + ctx[c].cells - ctx[c].pos;
    end;
  end;
  for i: 0 .. RETURNS - 1 do
    if i < ret_count then
      if ret[i].port = p then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function cells_used(p: port_t): credit_t;
var n: credit_t;
begin
  n := 0;
  for k: cell_t do
    if slice[p].cell[k].used then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure free_word(w: word_t);
begin
  assert "word freed while a cell it lists is unread" !unread_in(w);
  owner[w].used := false;
  undefine owner[w].packet;
  undefine map[w];
  map[w].written := false;
end;

procedure push_map_write(kind: map_write_kind_t; w: word_t; packet: packet_t; content: map_t);
begin
  assert "map write queue overflow" mw_count < MAP_WRITES;
  mw[mw_count].kind := kind;
  mw[mw_count].word := w;
  mw[mw_count].packet := packet;
  mw[mw_count].dead := false;
  mw[mw_count].content := content;
  mw_count := mw_count + 1;
end;

procedure pop_map_write();
begin
  for i: 0 .. MAP_WRITES - 2 do
    if i + 1 < mw_count then
      mw[i] := mw[i + 1];
    end;
  end;
  mw_count := mw_count - 1;
  undefine mw[mw_count];
end;

procedure clear_open();
begin
  in_open := false;
  undefine in_tag;
  undefine in_packet;
  in_cells := 0;
  undefine in_words;
end;

procedure clear_staging();
begin
  wu_open := false;
  undefine wu_packet;
  undefine wu_tag;
  undefine wu_words;
  undefine wu_banks;
end;

procedure push_ingress(w: word_t; pos: pos_t; last: boolean);
begin
  in_fifo[in_count].word := w;
  in_fifo[in_count].slot := slot_of(pos);
  in_fifo[in_count].dead := false;
  in_fifo[in_count].data.tag := in_tag;
  in_fifo[in_count].data.packet := in_packet;
  in_fifo[in_count].data.pos := pos;
  in_fifo[in_count].data.last := last;
  in_count := in_count + 1;
end;

procedure accept_packet();
var a: arrival_t;
begin
  a := arrival[in_tag.port][in_tag.queue];
  assert "arrival list overflow" a.count < ARRIVALS;
  a.packet[a.count] := in_packet;
  a.count := a.count + 1;
  arrival[in_tag.port][in_tag.queue] := a;
  clear_open();
end;

procedure start(m: mode_t);
begin
  mode := m;
  tagged := false;
  undefine first_tag;
  stopped := false;
  clear_open();
  undefine in_fifo;
  in_count := 0;
  clear_staging();

  for b: bank_t do
    for w: word_t do
      for s: slot_t do
        rld[b][w][s].live := false;
        undefine rld[b][w][s].data;
      end;
    end;
  end;
  for w: word_t do
    owner[w].used := false;
    undefine owner[w].packet;
    undefine map[w];
    map[w].written := false;
  end;
  for k: packet_t do
    packet_used[k] := false;
  end;
  undefine mw;
  mw_count := 0;
  undefine map_read;
  map_read.busy := false;

  for p: port_t do
    list_full[p] := false;
    undefine list_head[p];
    undefine list_tail[p];
    undefine header_reg[p];
    header_reg[p].state := H_EMPTY;
  end;

  for c: ctx_t do
    undefine ctx[c];
    ctx[c].busy := false;
  end;
  undefine ret;
  ret_count := 0;

  for p: port_t do
    for k: cell_t do
      undefine slice[p].cell[k];
      slice[p].cell[k].used := false;
    end;
    for q: queue_t do
      undefine slice[p].queue[q];
      slice[p].queue[q].cells := 0;
      slice[p].queue[q].complete := 0;
    end;
    slice[p].sending := false;
    undefine slice[p].send_queue;
    undefine slice[p].send_pos;
    slice[p].credit := SLICE_CELLS;
    slice[p].credit_flight := 0;
    for q: queue_t do
      arrival[p][q].count := 0;
      undefine arrival[p][q].packet;
    end;
  end;
end;

startstate "two queues of one port"
begin
  start(ONE_PORT);
end;

startstate "one queue on each port"
begin
  start(TWO_PORTS);
end;

-- ingress

ruleset p: port_t; q: queue_t; w: word_t; last: boolean do
  rule "first cell"
    !stopped & !in_open & in_count < INGRESS_CELLS & word_free(w)
    & (last | MAX_CELLS > 1)
    & (tagged & mode = ONE_PORT -> p = first_tag.port)
    & (tagged & mode = TWO_PORTS -> q = first_tag.queue)
  ==>
  var found: boolean;
  begin
    if !tagged then
      tagged := true;
      first_tag.port := p;
      first_tag.queue := q;
    end;
    found := false;
    for k: packet_t do
      if !found & !packet_used[k] then
        in_packet := k;
        found := true;
      end;
    end;
    assert "packet pool too small" found;
    packet_used[in_packet] := true;
    owner[w].used := true;
    owner[w].packet := in_packet;
    in_open := true;
    in_tag.port := p;
    in_tag.queue := q;
    in_words[0] := w;
    in_cells := 1;
    push_ingress(w, 0, last);
    if last then
      accept_packet();
    end;
  end;
end;

ruleset w: word_t; last: boolean do
  rule "next cell"
    !stopped & in_open & in_count < INGRESS_CELLS
    & (last | in_cells + 1 < MAX_CELLS)
    & (needs_word(in_cells) -> word_free(w))
    & (!needs_word(in_cells) -> w = in_words[word_index(in_cells)])
  ==>
  var pos: pos_t;
  begin
    pos := in_cells;
    if needs_word(pos) then
      owner[w].used := true;
      owner[w].packet := in_packet;
      in_words[word_index(pos)] := w;
    end;
    in_cells := in_cells + 1;
    push_ingress(w, pos, last);
    if last then
      accept_packet();
    end;
  end;
end;

-- a framing, length or byte error ends the open packet
rule "drop open packet"
  !stopped & in_open
==>
begin
  for i: 0 .. INGRESS_CELLS - 1 do
    if i < in_count then
      if in_fifo[i].data.packet = in_packet then
        in_fifo[i].dead := true;
      end;
    end;
  end;
  for i: 0 .. MAP_WRITES - 1 do
    if i < mw_count then
      if mw[i].packet = in_packet then
        mw[i].dead := true;
      end;
    end;
  end;
  for b: bank_t do
    for w: word_t do
      for s: slot_t do
        if rld[b][w][s].live then
          if rld[b][w][s].data.packet = in_packet then
            rld[b][w][s].live := false;
            undefine rld[b][w][s].data;
          end;
        end;
      end;
    end;
  end;
  if wu_open then
    if wu_packet = in_packet then
      clear_staging();
    end;
  end;
  for k: index_t do
    if k <= word_index(in_cells - 1) then
      free_word(in_words[k]);
    end;
  end;
  packet_used[in_packet] := false;
  clear_open();
end;

rule "inputs stop"
  !stopped
==>
begin
  stopped := true;
end;

-- write slot

ruleset b: bank_t do
  rule "cell written"
    in_count > 0 & mw_count + 3 <= MAP_WRITES
  ==>
  var cell: ingress_cell_t;
      k: index_t;
      content: map_t;
  begin
    cell := in_fifo[0];
    for i: 0 .. INGRESS_CELLS - 2 do
      if i + 1 < in_count then
        in_fifo[i] := in_fifo[i + 1];
      end;
    end;
    in_count := in_count - 1;
    undefine in_fifo[in_count];

    assert "cell overwritten before it is read" !rld[b][cell.word][cell.slot].live;
    cover "a dropped packet's cell is written" cell.dead;
    if cell.dead then
      undefine rld[b][cell.word][cell.slot].data;
    else
      rld[b][cell.word][cell.slot].live := true;
      rld[b][cell.word][cell.slot].data := cell.data;

      k := word_index(cell.data.pos);
      if cell.data.pos = 0 then
        wu_open := true;
        wu_packet := cell.data.packet;
        wu_tag := cell.data.tag;
      end;
      assert "cell written outside its packet" wu_open & wu_packet = cell.data.packet;
      wu_words[k] := cell.word;
      wu_banks[cell.data.pos] := b;

      -- continuation word once full or at the end
      if k > 0 & word_ends(cell.data.pos, cell.data.last) then
        undefine content;
        content.written := true;
        content.header := false;
        content.linked := false;
        for s: slot_t do
          if s < WORD_CELLS then
            if HEADER_CELLS + (k - 1) * WORD_CELLS + s <= cell.data.pos then
              content.banks[s] := wu_banks[HEADER_CELLS + (k - 1) * WORD_CELLS + s];
            end;
          end;
        end;
        push_map_write(MW_CONT, cell.word, wu_packet, content);
      end;

      -- header after the last cell, then the append
      if cell.data.last then
        undefine content;
        content.written := true;
        content.header := true;
        content.packet := wu_packet;
        content.tag := wu_tag;
        content.cells := cell.data.pos + 1;
        content.linked := false;
        if cell.data.pos >= HEADER_CELLS then
          content.next_word := wu_words[1];
        end;
        for s: slot_t do
          if s < HEADER_CELLS & s <= cell.data.pos then
            content.banks[s] := wu_banks[s];
          end;
        end;
        push_map_write(MW_HEADER, wu_words[0], wu_packet, content);
        undefine content;
        push_map_write(MW_APPEND, wu_words[0], wu_packet, content);
        clear_staging();
      end;
    end;
  end;
end;

-- one cycle of the bank map store, the order lists and admission

ruleset rsel: 0 .. 2; rp: port_t; rc: ctx_t; admit: boolean; ap: port_t do
  rule "map store cycle"
    (mw_count > 0 | map_read.busy | rsel != 0 | admit)
    & (rsel = 0 -> !read_wanted())
    & (rsel = 1 -> header_wanted(rp))
    & (rsel = 2 -> cont_wanted(rc))
    & (admit -> header_reg[ap].state = H_VALID & free_ctx_exists()
                & slice[ap].credit >= header_reg[ap].content.cells
                & !same_queue_busy(header_reg[ap].content.tag))
  ==>
  var e: map_write_t;
      writing: boolean;
      written_word: word_t;
      linking: boolean;
      appending: boolean;
      link_port: port_t;
      was_full: array[port_t] of boolean;
      issued: map_read_t;
      rw: word_t;
      c: ctx_t;
      found: boolean;
      h: header_reg_t;
      p: port_t;
  begin
    writing := false;
    linking := false;
    appending := false;
    undefine written_word;
    undefine link_port;
    undefine e;
    undefine rw;
    undefine issued;
    issued.busy := false;
    for k: port_t do
      was_full[k] := list_full[k];
    end;

    -- write port
    if mw_count > 0 then
      e := mw[0];
      pop_map_write();
      if e.kind = MW_APPEND then
        assert "append before its header is written"
          map[e.word].written & map[e.word].header;
        appending := true;
        link_port := map[e.word].tag.port;
        if list_full[link_port] then
          linking := true;
          writing := true;
          written_word := list_tail[link_port];
        end;
      else
        writing := true;
        written_word := e.word;
      end;
    end;

    -- read port
    if rsel = 1 then
      rw := list_head[rp];
    elsif rsel = 2 then
      rw := ctx[rc].words[1];
    end;
    if rsel != 0 then
      if READ_WAITS & writing & written_word = rw then
        cover "a map read waits for a write to its word" true;
      else
        issued.busy := true;
        issued.to_header := rsel = 1;
        issued.port := rp;
        issued.ctx := rc;
        issued.word := rw;
        if writing & written_word = rw then
          -- read data is not defined when both ports use one word
          undefine issued.content;
          issued.content.written := false;
        else
          issued.content := map[rw];
        end;
        if rsel = 1 then
          header_reg[rp].state := H_LOADING;
        else
          ctx[rc].cont := C_LOADING;
        end;
      end;
    end;

    -- link forwarding
    if linking then
      if header_reg[link_port].state = H_VALID
         & header_reg[link_port].word = written_word then
        header_reg[link_port].content.linked := true;
        header_reg[link_port].content.link := e.word;
      end;
      if FORWARD_ON_LOAD & map_read.busy & map_read.to_header then
        if map_read.port = link_port & map_read.word = written_word then
          cover "a link lands in a header register still loading" true;
          map_read.content.linked := true;
          map_read.content.link := e.word;
        end;
      end;
    end;

    -- admission
    if admit then
      h := header_reg[ap];
      assert "header register out of step with the list head"
        list_full[ap] & h.word = list_head[ap];
      assert "admitted header not owned by its packet"
        owner[h.word].used & owner[h.word].packet = h.content.packet;
      assert "packet admitted to another port" h.content.tag.port = ap;
      found := false;
      for k: ctx_t do
        if !found & !ctx[k].busy then
          c := k;
          found := true;
        end;
      end;
      ctx[c].busy := true;
      ctx[c].tag := h.content.tag;
      ctx[c].packet := h.content.packet;
      ctx[c].cells := h.content.cells;
      ctx[c].pos := 0;
      undefine ctx[c].words;
      undefine ctx[c].banks;
      ctx[c].words[0] := h.word;
      for s: slot_t do
        if s < HEADER_CELLS & s < h.content.cells then
          ctx[c].banks[s] := h.content.banks[s];
        end;
      end;
      if h.content.cells > HEADER_CELLS then
        ctx[c].words[1] := h.content.next_word;
        ctx[c].cont := C_WANT;
      else
        ctx[c].cont := C_NONE;
      end;
      slice[ap].credit := slice[ap].credit - h.content.cells;

      -- last packet found by comparing head and tail
      cover "an append meets the admission of its list's only packet"
        list_head[ap] = list_tail[ap] & appending & link_port = ap;
      if list_head[ap] = list_tail[ap] & !(appending & link_port = ap) then
        list_full[ap] := false;
        undefine list_head[ap];
        undefine list_tail[ap];
      else
        assert "next packet taken from an unwritten link" h.content.linked;
        list_head[ap] := h.content.link;
      end;
      header_reg[ap].state := H_EMPTY;
      undefine header_reg[ap].word;
      undefine header_reg[ap].content;
    end;

    -- append
    if appending then
      if was_full[link_port] then
        list_tail[link_port] := e.word;
      else
        assert "header register loaded for an empty list"
          header_reg[link_port].state = H_EMPTY;
        list_full[link_port] := true;
        list_head[link_port] := e.word;
        list_tail[link_port] := e.word;
      end;
    end;

    -- map store write lands
    if writing then
      if linking then
        assert "link written before its header"
          map[written_word].written & map[written_word].header;
        assert "link written to a word its packet does not own"
          owner[written_word].used & owner[written_word].packet = map[written_word].packet;
        map[written_word].linked := true;
        map[written_word].link := e.word;
      elsif e.dead then
        undefine map[e.word];
        map[e.word].written := false;
      else
        assert "map word written for a packet that does not own it"
          owner[e.word].used & owner[e.word].packet = e.packet;
        map[e.word] := e.content;
      end;
    end;

    -- last cycle's read data arrives
    if map_read.busy then
      if map_read.to_header then
        p := map_read.port;
        assert "header data for a register that is not loading"
          header_reg[p].state = H_LOADING;
        assert "header read of an unwritten word"
          map_read.content.written & map_read.content.header;
        assert "header read of a word that is not the head"
          list_full[p] & list_head[p] = map_read.word;
        assert "header read of a word its packet does not own"
          owner[map_read.word].used & owner[map_read.word].packet = map_read.content.packet;
        header_reg[p].state := H_VALID;
        header_reg[p].word := map_read.word;
        header_reg[p].content := map_read.content;
      else
        c := map_read.ctx;
        assert "continuation data for a context that is not loading"
          ctx[c].busy & ctx[c].cont = C_LOADING;
        assert "continuation read of an unwritten word"
          map_read.content.written & !map_read.content.header;
        assert "continuation word of another packet"
          owner[map_read.word].used & owner[map_read.word].packet = ctx[c].packet;
        for s: slot_t do
          if s < WORD_CELLS & HEADER_CELLS + s < ctx[c].cells then
            ctx[c].banks[HEADER_CELLS + s] := map_read.content.banks[s];
          end;
        end;
        ctx[c].cont := C_DONE;
      end;
    end;
    map_read := issued;
  end;
end;

-- read slot

ruleset c: ctx_t do
  rule "read command"
    ctx[c].busy & ctx[c].pos < ctx[c].cells & ret_count < RETURNS
    & (word_index(ctx[c].pos) = 0 | ctx[c].cont = C_DONE)
  ==>
  var pos: pos_t;
      w: word_t;
      s: slot_t;
      b: bank_t;
      last: boolean;
  begin
    pos := ctx[c].pos;
    w := ctx[c].words[word_index(pos)];
    s := slot_of(pos);
    b := ctx[c].banks[pos];
    last := pos + 1 = ctx[c].cells;
    assert "read of a cell that is not there" rld[b][w][s].live;
    assert "read returns another packet's cell"
      rld[b][w][s].data.packet = ctx[c].packet & rld[b][w][s].data.pos = pos
      & rld[b][w][s].data.tag = ctx[c].tag & rld[b][w][s].data.last = last;

    ret[ret_count].port := ctx[c].tag.port;
    ret[ret_count].data := rld[b][w][s].data;
    ret_count := ret_count + 1;
    rld[b][w][s].live := false;
    undefine rld[b][w][s].data;

    if word_ends(pos, last) then
      free_word(w);
    end;
    if last then
      undefine ctx[c];
      ctx[c].busy := false;
    else
      ctx[c].pos := pos + 1;
    end;
  end;
end;

-- read return into the slice

rule "cell returned"
  ret_count > 0
==>
var r: return_t;
    k: cell_t;
    found: boolean;
    q: queue_t;
begin
  r := ret[0];
  for i: 0 .. RETURNS - 2 do
    if i + 1 < ret_count then
      ret[i] := ret[i + 1];
    end;
  end;
  ret_count := ret_count - 1;
  undefine ret[ret_count];

  found := false;
  for j: cell_t do
    if !found & !slice[r.port].cell[j].used then
      k := j;
      found := true;
    end;
  end;
  assert "cell returned to a full slice" found;
  q := r.data.tag.queue;
  slice[r.port].cell[k].used := true;
  slice[r.port].cell[k].data := r.data;
  undefine slice[r.port].cell[k].next;
  if slice[r.port].queue[q].cells = 0 then
    slice[r.port].queue[q].head := k;
  else
    slice[r.port].cell[slice[r.port].queue[q].tail].next := k;
  end;
  slice[r.port].queue[q].tail := k;
  slice[r.port].queue[q].cells := slice[r.port].queue[q].cells + 1;
  if r.data.last then
    slice[r.port].queue[q].complete := slice[r.port].queue[q].complete + 1;
  end;
end;

-- egress sends a packet whole once its queue is picked

ruleset p: port_t; q: queue_t do
  rule "egress cell"
    (slice[p].sending -> slice[p].send_queue = q)
    & (!slice[p].sending -> slice[p].queue[q].complete > 0)
  ==>
  var k: cell_t;
      d: data_t;
      a: arrival_t;
  begin
    if !slice[p].sending then
      slice[p].sending := true;
      slice[p].send_queue := q;
      slice[p].send_pos := 0;
    end;
    assert "egress from an empty queue" slice[p].queue[q].cells > 0;
    k := slice[p].queue[q].head;
    d := slice[p].cell[k].data;
    a := arrival[p][q];
    assert "cell delivered to another port or queue" d.tag.port = p & d.tag.queue = q;
    assert "packet delivered out of arrival order" a.count > 0 & d.packet = a.packet[0];
    assert "cell delivered out of order" d.pos = slice[p].send_pos;

    slice[p].queue[q].cells := slice[p].queue[q].cells - 1;
    if slice[p].queue[q].cells = 0 then
      undefine slice[p].queue[q].head;
      undefine slice[p].queue[q].tail;
    else
      slice[p].queue[q].head := slice[p].cell[k].next;
    end;
    undefine slice[p].cell[k];
    slice[p].cell[k].used := false;
    assert "credit returned beyond the buffer" slice[p].credit_flight < SLICE_CELLS;
    slice[p].credit_flight := slice[p].credit_flight + 1;

    if d.last then
      slice[p].queue[q].complete := slice[p].queue[q].complete - 1;
      slice[p].sending := false;
      undefine slice[p].send_queue;
      undefine slice[p].send_pos;
      for i: 0 .. ARRIVALS - 2 do
        if i + 1 < a.count then
          a.packet[i] := a.packet[i + 1];
        end;
      end;
      a.count := a.count - 1;
      undefine a.packet[a.count];
      arrival[p][q] := a;
      packet_used[d.packet] := false;
    else
      slice[p].send_pos := d.pos + 1;
    end;
  end;
end;

ruleset p: port_t do
  rule "credit returned"
    slice[p].credit_flight > 0
  ==>
  begin
    assert "credit above the buffer" slice[p].credit < SLICE_CELLS;
    slice[p].credit := slice[p].credit + 1;
    slice[p].credit_flight := slice[p].credit_flight - 1;
  end;
end;

-- checks

invariant "credit accounts for every slice cell"
  forall p: port_t do
    slice[p].credit + slice[p].credit_flight + reserved(p) + cells_used(p) = SLICE_CELLS
  end;

function cells_listed(p: port_t): credit_t;
var n: credit_t;
begin
  n := 0;
  for q: queue_t do
    n := n + slice[p].queue[q].cells;
  end;
  return n;
end;

invariant "every used slice cell is in its queue's list"
  forall p: port_t do cells_used(p) = cells_listed(p) end;

invariant "unread cell lies in a word its packet owns"
  forall b: bank_t do forall w: word_t do forall s: slot_t do
    rld[b][w][s].live -> owner[w].used & owner[w].packet = rld[b][w][s].data.packet
  end end end;

invariant "context words owned by their packet"
  forall c: ctx_t do
    ctx[c].busy -> forall k: index_t do
      (k >= word_index(ctx[c].pos) & ctx[c].pos < ctx[c].cells
       & k <= word_index(ctx[c].cells - 1))
      -> owner[ctx[c].words[k]].used & owner[ctx[c].words[k]].packet = ctx[c].packet
    end
  end;

invariant "one context a packet"
  forall c: ctx_t do forall d: ctx_t do
    (c != d & ctx[c].busy & ctx[d].busy) -> ctx[c].packet != ctx[d].packet
  end end;

function drained(): boolean;
begin
  return (forall p: port_t do
            slice[p].credit = SLICE_CELLS
            & forall q: queue_t do arrival[p][q].count = 0 end
          end)
       & (forall w: word_t do
            owner[w].used -> in_open & owner[w].packet = in_packet
          end);
end;

-- after the inputs stop every step moves a message on, so a state that has
-- not drained and has no step left is a deadlock
rule "drained"
  stopped & drained()
==>
begin
end;
