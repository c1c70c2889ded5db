-- One port and its link controller, edge by edge

const
  DEPTH: 2;
  BUF: 2;
  SEQ: 4;
  PTRS: 2 * DEPTH;
  RESETS: 2;
  RATES: 2;
  RX_TRAFFIC: 1;
  TX_TRAFFIC: 1;

  -- rules of the interface specification, on
  RESET_EDGES: 1;
  RATE_QUIET: 1;

  -- rules it does not state, off as written
  HANDSHAKE: 0;
  RATE_HOLD: 0;
  RESET_WIDTH: 0;

type
  ptr_t: 0..PTRS-1;
  seq_t: 0..SEQ-1;
  slot_t: 0..DEPTH-1;
  rate_t: 0..1;

  gen_t: 0..RESETS;

  entry_t: record
    seq: seq_t;
    gen: gen_t;
    old: boolean;
    read_reset: boolean;
  end;

  wire_t: record
    valid: boolean;
    pad: boolean;
    seq: seq_t;
    gen: gen_t;
    stale: boolean;
  end;

  fifo_t: array [slot_t] of entry_t;

  phase_t: enum { P_RUN, P_STOP1, P_STOP2, P_STOP3, P_CLOSED, P_OPEN, P_QUIET1, P_QUIET2 };
  mode_t: enum { C_RUN, C_FALL, C_RISE, C_RESET, C_BOOT };

var
  -- pins and the clock gate
  core_pin: boolean;
  lnk_pin: boolean;
  resets_left: 0..RESETS;
  rates_left: 0..RATES;
  gate_open: boolean;
  mux_rst: boolean;
  sel: rate_t;

  -- link side of the port
  lk_rst: boolean;
  lk_crst: boolean;
  lk_cin: boolean;
  lk_in: boolean;
  lk_cseen: boolean;
  lk_req_s: boolean;
  lk_echo: boolean;
  lk_rst_done: boolean;
  lk_wp: ptr_t;
  lk_rp_s: ptr_t;
  lk_granted: 0..DEPTH;
  lk_rframe: boolean;
  lk_tp: ptr_t;
  lk_tw_s: ptr_t;
  lk_txcred: 0..BUF;
  lk_tframe: boolean;
  lk_tcut: boolean;
  lk_cred_out: boolean;
  lk_tx_out: wire_t;
  lk_ready: boolean;
  lk_rate_s: rate_t;
  lk_target: rate_t;
  lk_phase: phase_t;

  -- core side of the port
  cr_rst: boolean;
  cr_lrst: boolean;
  cr_ack: boolean;
  cr_hold: boolean;
  cr_seen: boolean;
  cr_lreq: boolean;
  cr_in: boolean;
  cr_req: boolean;
  cr_echo_s: boolean;
  cr_rp: ptr_t;
  cr_wp_s: ptr_t;
  cr_tw: ptr_t;
  cr_tp_s: ptr_t;
  cr_hunt: boolean;
  t_seq: seq_t;

  rx_mem: fifo_t;
  tx_mem: fifo_t;

  -- link controller
  c_mode: mode_t;
  c_rate: rate_t;
  c_pend: boolean;
  c_cred: 0..DEPTH;
  c_seq: seq_t;
  c_out: wire_t;
  c_tcred_out: boolean;
  c_buf: 0..BUF;
  c_owe: 0..BUF;
  c_texp: seq_t;
  c_tmid: boolean;
  c_hgen: gen_t;

  -- checkers
  k_exp: seq_t;
  g_rx_sync: boolean;
  g_tx_sync: boolean;
  g_gen: gen_t;
  g_cr_in: boolean;

function used(w: ptr_t; r: ptr_t): 0..PTRS-1;
begin
  return (w + PTRS - r) % PTRS;
end;

function next_header(s: seq_t): seq_t;
begin
  if s % 2 = 0 then
    return s;
  end;
  return (s + 1) % SEQ;
end;

function live_rx(): 0..DEPTH;
var n: 0..DEPTH;
begin
  n := 0;
  for i: slot_t do
    if !isundefined(rx_mem[i].seq) & !(rx_mem[i].old & rx_mem[i].read_reset) then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure idle_wire(var w: wire_t);
begin
  w.valid := false;
  undefine w.pad;
  undefine w.seq;
  undefine w.gen;
  undefine w.stale;
end;

-- An entry is stale once its writer and then its reader have applied a reset
-- after it was written, and a stale entry must never be read.
procedure writer_reset(var mem: fifo_t);
begin
  for i: slot_t do
    if !isundefined(mem[i].seq) then
      mem[i].old := true;
    end;
  end;
end;

procedure reader_reset(var mem: fifo_t);
begin
  for i: slot_t do
    if !isundefined(mem[i].seq) & mem[i].old then
      mem[i].read_reset := true;
    end;
  end;
end;

function stale(e: entry_t): boolean;
begin
  return e.old & e.read_reset;
end;

-- controller side of one link edge
procedure controller_edge(send: boolean; give: boolean; drain: boolean;
                          in_cred: boolean; in_tx: wire_t; p_ready: boolean);
var
  taking: boolean;
  p_cred: boolean;
  p_tx: wire_t;
begin
  p_cred := in_cred;
  p_tx := in_tx;
  if lnk_pin then
    c_mode := C_RESET;
    c_pend := false;
    c_cred := 0;
    c_seq := next_header(c_seq);
    idle_wire(c_out);
    c_tcred_out := false;
    c_buf := 0;
    c_owe := BUF;
    c_tmid := false;
    g_tx_sync := true;
    return;
  end;

  taking := c_mode = C_RUN | c_mode = C_FALL;

  -- outputs from before the port saw the reset are ignored
  if c_mode = C_RESET | c_mode = C_BOOT then
    p_cred := false;
    p_tx.valid := false;
  end;

  -- port outputs
  if p_cred then
    assert taking "receive credit while the controller ignores the port";
    assert c_cred < DEPTH "controller holds more credits than entries";
    c_cred := c_cred + 1;
  end;
  if p_tx.valid then
    assert taking "flit while the controller ignores the port";
    assert c_buf < BUF "controller buffer overrun";
    if p_tx.pad then
      assert c_tmid & c_hgen < g_gen "padding flit outside a cut packet";
      c_tmid := false;
    else
      assert !p_tx.stale "flit from before a reset sent after it";
      if c_tmid then
        assert p_tx.seq = c_texp & p_tx.gen = c_hgen "transmit word lost or repeated";
      else
        assert p_tx.seq % 2 = 0 "packet starts without a header";
        if !g_tx_sync & p_tx.gen = c_hgen then
          assert p_tx.seq = c_texp "transmit word lost or repeated";
        end;
        g_tx_sync := false;
        c_hgen := p_tx.gen;
      end;
      c_texp := (p_tx.seq + 1) % SEQ;
      c_tmid := p_tx.seq % 2 = 0;
    end;
    c_buf := c_buf + 1;
  end;

  -- rate handshake
  switch c_mode
  case C_RUN:
    assert p_ready "lnk_clk_ready fell without a rate change or reset";
  case C_RESET:
    c_mode := C_BOOT;
  case C_BOOT:
    if p_ready then
      c_mode := C_RUN;
    end;
  case C_FALL:
    if !p_ready then
      c_mode := C_RISE;
    end;
  case C_RISE:
    if p_ready then
      if c_pend then
        c_pend := false;
        c_mode := C_FALL;
      else
        c_mode := C_RUN;
      end;
    end;
  end;

  -- buffer drain and credit return
  if drain & c_buf > 0 then
    c_buf := c_buf - 1;
    c_owe := c_owe + 1;
  end;
  c_tcred_out := false;
  if give & c_mode = C_RUN & c_owe > 0 then
    c_tcred_out := true;
    c_owe := c_owe - 1;
  end;

  -- receive flit launch, one edge after the credit was sampled
  idle_wire(c_out);
  if RX_TRAFFIC = 1 & send & c_mode = C_RUN & c_cred > 0 then
    c_out.valid := true;
    c_out.pad := false;
    c_out.seq := c_seq;
    c_out.stale := false;
    c_seq := (c_seq + 1) % SEQ;
    c_cred := c_cred - 1;
  end;
end;

-- port side of one link edge
procedure port_edge();
var
  launch: boolean;
  slot: slot_t;
  in_core_reset: boolean;
begin
  -- link reset, synchronous
  if lk_rst then
    lk_wp := 0;
    lk_rp_s := 0;
    lk_granted := 0;
    lk_rframe := false;
    lk_tp := 0;
    lk_tw_s := 0;
    lk_txcred := 0;
    lk_tframe := false;
    lk_tcut := false;
    lk_cred_out := false;
    idle_wire(lk_tx_out);
    lk_ready := false;
    lk_phase := P_OPEN;
    lk_target := c_rate;
    lk_rst_done := true;
    writer_reset(rx_mem);
    reader_reset(tx_mem);
    if HANDSHAKE = 1 then
      lk_in := true;
      if lk_cin then
        lk_cseen := true;
        lk_echo := lk_req_s;
      end;
    end;
    lk_rst := lnk_pin;
    lk_crst := core_pin;
    lk_cin := cr_in;
    lk_req_s := cr_req;
    lk_rate_s := c_rate;
    return;
  end;

  in_core_reset := (HANDSHAKE = 0 & lk_crst) | (HANDSHAKE = 1 & (lk_cin | lk_in));

  -- receive capture
  if c_out.valid then
    assert lk_granted > 0 "flit without credit";
    lk_granted := lk_granted - 1;
    if lk_rframe then
      assert c_out.seq % 2 = 1 "receive framing lost";
    else
      assert c_out.seq % 2 = 0 "receive framing lost";
    end;
    lk_rframe := !lk_rframe;
    if !in_core_reset then
      slot := lk_wp % DEPTH;
      assert isundefined(rx_mem[slot].seq) | rx_mem[slot].old "receive FIFO overrun";
      rx_mem[slot].seq := c_out.seq;
      rx_mem[slot].old := false;
      rx_mem[slot].read_reset := false;
      lk_wp := (lk_wp + 1) % PTRS;
    end;
  end;

  -- transmit credit
  if c_tcred_out then
    assert lk_txcred < BUF "port holds more credits than the controller has entries";
    lk_txcred := lk_txcred + 1;
  end;

  -- rate change sequence
  launch := lk_phase = P_RUN & !in_core_reset;
  switch lk_phase
  case P_RUN:
    if lk_rate_s != sel then
      lk_phase := P_STOP1;
      lk_target := lk_rate_s;
      launch := RATE_QUIET = 0;
    end;
  case P_STOP1:
    lk_ready := false;
    lk_phase := P_STOP2;
    launch := RATE_QUIET = 0;
  case P_STOP2:
    lk_phase := P_STOP3;
    launch := RATE_QUIET = 0;
  case P_STOP3:
    lk_phase := P_CLOSED;
    gate_open := false;
    launch := RATE_QUIET = 0;
  case P_OPEN:
    lk_ready := true;
    lk_phase := P_QUIET1;
  case P_QUIET1:
    lk_phase := P_QUIET2;
  case P_QUIET2:
    lk_phase := P_RUN;
  end;

  -- receive credit grant
  lk_cred_out := false;
  if launch & lk_granted + used(lk_wp, lk_rp_s) < DEPTH then
    lk_cred_out := true;
    lk_granted := lk_granted + 1;
  end;

  -- transmit launch, padding first
  idle_wire(lk_tx_out);
  if launch & lk_txcred > 0 then
    if lk_tcut then
      lk_tx_out.valid := true;
      lk_tx_out.pad := true;
      lk_tcut := false;
      lk_tframe := false;
      lk_txcred := lk_txcred - 1;
    elsif lk_tw_s != lk_tp then
      slot := lk_tp % DEPTH;
      assert !isundefined(tx_mem[slot].seq) "transmit read of an empty entry";
      lk_tx_out.valid := true;
      lk_tx_out.pad := false;
      lk_tx_out.seq := tx_mem[slot].seq;
      lk_tx_out.gen := tx_mem[slot].gen;
      lk_tx_out.stale := stale(tx_mem[slot]);
      lk_tframe := tx_mem[slot].seq % 2 = 0;
      undefine tx_mem[slot];
      lk_tp := (lk_tp + 1) % PTRS;
      lk_txcred := lk_txcred - 1;
    end;
  end;

  -- core reset seen on the link side clears its own pointers
  if in_core_reset then
    lk_wp := 0;
    lk_tp := 0;
    lk_rp_s := 0;
    lk_tw_s := 0;
    if lk_tframe then
      lk_tcut := true;
    end;
    lk_tframe := false;
    idle_wire(lk_tx_out);
    lk_cred_out := false;
    writer_reset(rx_mem);
    reader_reset(tx_mem);
  else
    lk_rp_s := cr_rp;
    lk_tw_s := cr_tw;
  end;

  -- stay in reset until the core side has been in it and left it
  if HANDSHAKE = 1 then
    if lk_cin then
      lk_in := true;
      lk_cseen := true;
      lk_echo := lk_req_s;
    elsif lk_in & lk_cseen then
      lk_in := false;
      lk_cseen := false;
    end;
  end;

  -- synchronizers
  lk_rate_s := c_rate;
  lk_rst := lnk_pin;
  lk_crst := core_pin;
  lk_cin := cr_in;
  lk_req_s := cr_req;
end;

startstate
begin
  core_pin := false;
  lnk_pin := false;
  resets_left := RESETS;
  rates_left := RATES;
  gate_open := true;
  mux_rst := false;
  sel := 0;

  lk_rst := false;
  lk_crst := false;
  lk_cin := false;
  lk_in := false;
  lk_cseen := false;
  lk_req_s := false;
  lk_echo := false;
  lk_rst_done := false;
  lk_wp := 0;
  lk_rp_s := 0;
  lk_granted := 0;
  lk_rframe := false;
  lk_tp := 0;
  lk_tw_s := 0;
  lk_txcred := 0;
  lk_tframe := false;
  lk_tcut := false;
  lk_cred_out := false;
  idle_wire(lk_tx_out);
  lk_ready := false;
  lk_rate_s := 0;
  lk_target := 0;
  lk_phase := P_OPEN;

  cr_rst := false;
  cr_lrst := false;
  cr_ack := false;
  cr_hold := false;
  cr_seen := false;
  cr_lreq := false;
  cr_in := false;
  cr_req := false;
  cr_echo_s := false;
  cr_rp := 0;
  cr_wp_s := 0;
  cr_tw := 0;
  cr_tp_s := 0;
  cr_hunt := true;
  t_seq := 0;

  for i: slot_t do
    undefine rx_mem[i];
    undefine tx_mem[i];
  end;

  c_mode := C_BOOT;
  c_rate := 0;
  c_pend := false;
  c_cred := 0;
  c_seq := 0;
  idle_wire(c_out);
  c_tcred_out := false;
  c_buf := 0;
  c_owe := BUF;
  c_texp := 0;
  c_tmid := false;
  c_hgen := 0;

  k_exp := 0;
  g_rx_sync := true;
  g_tx_sync := true;
  g_gen := 0;
  g_cr_in := false;
end;

-- link clock edge with the gate open
ruleset send: boolean; give: boolean; drain: boolean do
  rule "link edge"
    gate_open
  ==>
  var
    p_cred: boolean;
    p_tx: wire_t;
    p_ready: boolean;
  begin
    p_cred := lk_cred_out;
    p_tx := lk_tx_out;
    p_ready := lk_ready;
    port_edge();
    controller_edge(send, give, drain, p_cred, p_tx, p_ready);
  end;

  rule "controller edge, gate closed"
    !gate_open
  ==>
  begin
    controller_edge(send, give, drain, lk_cred_out, lk_tx_out, lk_ready);
  end;
end;

-- core clock edge
ruleset pop: boolean; push: boolean do
  rule "core edge"
    true
  ==>
  var
    slot: slot_t;
    in_reset: boolean;
    blocked: boolean;
  begin
    in_reset := cr_rst | cr_lrst | (HANDSHAKE = 1 & cr_lreq);
    blocked := cr_hold | cr_in;

    -- leave only once the link side has echoed this reset's toggle
    if HANDSHAKE = 1 then
      if in_reset then
        if !cr_in then
          cr_req := !cr_req;
        end;
        cr_in := true;
      elsif cr_in & cr_echo_s = cr_req then
        cr_in := false;
      end;
    end;

    -- release waits for the link side to show the reset and drop it
    if cr_hold | in_reset then
      if cr_ack then
        cr_seen := true;
      elsif cr_seen & !in_reset then
        cr_hold := false;
        cr_seen := false;
      end;
    else
      cr_seen := false;
    end;

    if in_reset then
      cr_rp := 0;
      cr_wp_s := 0;
      cr_tw := 0;
      cr_tp_s := 0;
      cr_hunt := true;
      t_seq := next_header(t_seq);
      g_rx_sync := true;
      if !g_cr_in & g_gen < RESETS then
        g_gen := g_gen + 1;
      end;
      writer_reset(tx_mem);
      reader_reset(rx_mem);
      if HANDSHAKE = 0 & cr_lrst then
        cr_hold := true;
      end;
    elsif blocked then
      reader_reset(rx_mem);
    else
      -- receive pop
      if pop & used(cr_wp_s, cr_rp) > 0 then
        slot := cr_rp % DEPTH;
        assert !isundefined(rx_mem[slot].seq) "receive read of an empty entry";
        assert !stale(rx_mem[slot]) "entry from before a reset read after it";
        if cr_hunt & rx_mem[slot].seq % 2 = 1 then
          -- data of a packet cut by the reset, dropped
        else
          cr_hunt := false;
          if g_rx_sync then
            assert rx_mem[slot].seq % 2 = 0 "packet starts without a header";
            g_rx_sync := false;
          else
            assert rx_mem[slot].seq = k_exp "receive word lost or repeated";
          end;
          k_exp := (rx_mem[slot].seq + 1) % SEQ;
        end;
        undefine rx_mem[slot];
        cr_rp := (cr_rp + 1) % PTRS;
      end;

      -- transmit push
      if TX_TRAFFIC = 1 & push & used(cr_tw, cr_tp_s) < DEPTH then
        slot := cr_tw % DEPTH;
        assert isundefined(tx_mem[slot].seq) | tx_mem[slot].old "transmit FIFO overrun";
        tx_mem[slot].seq := t_seq;
        tx_mem[slot].gen := g_gen;
        tx_mem[slot].old := false;
        tx_mem[slot].read_reset := false;
        t_seq := (t_seq + 1) % SEQ;
        cr_tw := (cr_tw + 1) % PTRS;
      end;

      cr_wp_s := lk_wp;
      cr_tp_s := lk_tp;
    end;

    g_cr_in := in_reset;

    -- synchronizers
    cr_rst := core_pin;
    cr_lrst := lnk_pin;
    cr_ack := lk_rst | lk_crst;
    cr_lreq := lk_in & !lk_cseen;
    cr_echo_s := lk_echo;
  end;
end;

-- reset pins, one domain at a time
rule "core reset falls"
  !core_pin & !lnk_pin & resets_left > 0
==>
begin
  core_pin := true;
  resets_left := resets_left - 1;
end;

rule "core reset rises"
  core_pin & (RESET_WIDTH = 0 | cr_rst)
==>
begin
  core_pin := false;
end;

rule "link reset falls"
  !core_pin & !lnk_pin & resets_left > 0
==>
begin
  lnk_pin := true;
  mux_rst := true;
  lk_rst_done := false;
  resets_left := resets_left - 1;
end;

rule "link reset rises"
  lnk_pin & (RESET_WIDTH = 0 | (lk_rst_done & !gate_open))
==>
begin
  lnk_pin := false;
  if gate_open then
    mux_rst := false;
  end;
end;

-- the mux stops the clock in link reset once the link side has been clocked in it
rule "clock stops in link reset"
  lnk_pin & gate_open & (RESET_EDGES = 0 | lk_rst_done)
==>
begin
  gate_open := false;
  lk_phase := P_CLOSED;
end;

-- the mux opens the new clock, or the selected clock after a link reset
rule "clock starts"
  !gate_open & (!lnk_pin | (RESET_WIDTH = 1 & !lk_rst_done))
==>
begin
  gate_open := true;
  if mux_rst then
    sel := c_rate;
    lk_target := c_rate;
  else
    sel := lk_target;
  end;
  mux_rst := false;
  lk_phase := P_OPEN;
end;

-- rate change by the controller
rule "controller changes rate"
  rates_left > 0 & !lnk_pin &
  (c_mode = C_RUN | (RATE_HOLD = 0 & c_mode = C_FALL & !c_pend) | (c_mode = C_RISE & !c_pend))
==>
begin
  rates_left := rates_left - 1;
  c_rate := 1 - c_rate;
  if c_mode = C_RUN then
    c_mode := C_FALL;
  else
    c_pend := true;
  end;
end;

-- credits all home and both FIFOs empty, reachable from everywhere
function idle_full(): boolean;
begin
  return !core_pin & !lnk_pin & gate_open & lk_phase = P_RUN & c_mode = C_RUN & !c_pend
    & !lk_rst & !lk_crst & !cr_rst & !cr_lrst & !cr_hold & !lk_in & !cr_in
    & c_cred = DEPTH & lk_granted = DEPTH & !c_out.valid & !lk_cred_out
    & lk_wp = cr_rp & cr_wp_s = cr_rp & lk_rp_s = cr_rp
    & lk_txcred = BUF & c_buf = 0 & c_owe = 0 & !lk_tx_out.valid & !c_tcred_out
    & cr_tw = lk_tp & cr_tp_s = lk_tp & lk_tw_s = lk_tp;
end;

liveness "credits return and the link drains" idle_full();

-- ownership outside resets
invariant "receive credits within the FIFO"
  (core_pin | lnk_pin | lk_rst | lk_crst | cr_rst | cr_lrst | cr_hold | lk_in | cr_in | c_mode = C_RESET | c_mode = C_BOOT)
  | (c_cred + (lk_cred_out ? 1 : 0) + (c_out.valid ? 1 : 0) + live_rx() <= DEPTH);

invariant "transmit credits within the controller buffer"
  (core_pin | lnk_pin | lk_rst | lk_crst | cr_rst | cr_lrst | cr_hold | lk_in | cr_in | c_mode = C_RESET | c_mode = C_BOOT)
  | (lk_txcred + (c_tcred_out ? 1 : 0) + (lk_tx_out.valid ? 1 : 0) + c_buf + c_owe <= BUF);
