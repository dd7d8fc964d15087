// ============================================================================
// lzwd_unpacker.sv  Stream steering and room flags
// ============================================================================

module lzwd_unpacker #(
  parameter int STREAMS = 6,
  parameter int DEPTH   = 8
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                enable,

  input  logic                                beat_valid,
  input  logic [2:0]                          beat_dest,
  output logic                                beat_take,

  input  logic                                skid_valid,
  input  logic [2:0]                          skid_dest,

  input  logic                                accept,
  input  logic [2:0]                          accept_dest,

  input  logic [STREAMS-1:0][$clog2(DEPTH):0] free,
  output logic [STREAMS-1:0]                  write,

  output logic [STREAMS-1:0]                  room,
  output logic                                busy
);

  localparam int FREE  = $clog2(DEPTH) + 1;
  localparam int COUNT = FREE + 1;

  logic [STREAMS-1:0]             beat_hit;
  logic [STREAMS-1:0]             skid_hit;
  logic [STREAMS-1:0]             accept_hit;
  logic [STREAMS-1:0]             full;
  logic [STREAMS-1:0]             stream_busy;
  logic [STREAMS-1:0]             room_next;
  logic [STREAMS-1:0][COUNT-1:0]  needed;

  // Steering
  // A beat for a stream at or above STREAMS hits nothing and is dropped.
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    assign beat_hit[s]    = beat_valid & (beat_dest == 3'(s));
    assign skid_hit[s]    = skid_valid & (skid_dest == 3'(s));
    assign accept_hit[s]  = accept & (accept_dest == 3'(s));
    assign full[s]        = (free[s] == '0);
    assign write[s]       = beat_hit[s] & !full[s];
    assign stream_busy[s] = (free[s] != FREE'(DEPTH));

    // Room flag
    // The beat accepted on this edge and those still in the slice count as
    // taken. A fallen flag then leaves three places for the beats that the
    // source sends before it sees the fall.
    assign needed[s]    = COUNT'(beat_hit[s]) + COUNT'(skid_hit[s]) + COUNT'(accept_hit[s]) + COUNT'(4);
    assign room_next[s] = enable & (COUNT'(free[s]) >= needed[s]);
  end

  assign beat_take = beat_valid & !(|(beat_hit & full));
  assign busy      = beat_valid | skid_valid | (|stream_busy);

  always_ff @(posedge clk) begin
    if (rst) begin
      room <= '0;
    end else begin
      room <= room_next;
    end
  end

endmodule
