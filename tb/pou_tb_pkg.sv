package pou_tb_pkg;

  // SIZES
  localparam int SLICES         = 8;
  localparam int TARGETS        = 32;
  localparam int STREAM_ENTRIES = 64;
  localparam int SRAM_DEPTH     = 256;
  localparam int APPEND_DEPTH   = 8;
  localparam int CENTRE_DEPTH   = 4;
  localparam int FABRIC_CREDITS = 32;

  // ENCODINGS
  localparam logic [1:0] OP_STORE   = 2'b01;
  localparam logic [1:0] OP_BARRIER = 2'b10;

  localparam logic [1:0] KIND_STORE  = 2'b00;
  localparam logic [1:0] KIND_FLUSH  = 2'b01;
  localparam logic [1:0] KIND_COMMIT = 2'b10;

  localparam logic [1:0] STATUS_OK       = 2'b00;
  localparam logic [1:0] STATUS_ERROR    = 2'b01;
  localparam logic [1:0] STATUS_RETRY    = 2'b10;
  localparam logic [1:0] STATUS_RESERVED = 2'b11;

  // REGISTER MAP
  localparam logic [7:0] SLICE_CTRL       = 8'h00;
  localparam logic [7:0] SLICE_STATUS     = 8'h01;
  localparam logic [7:0] SLICE_OPEN_COUNT = 8'h02;
  localparam logic [7:0] SLICE_HELD_COUNT = 8'h03;
  localparam logic [7:0] SLICE_DESC_COUNT = 8'h04;
  localparam logic [7:0] SLICE_WATERMARK  = 8'h05;
  localparam logic [7:0] SLICE_PARAMS     = 8'h06;

  localparam logic [7:0] TOP_STATUS    = 8'h00;
  localparam logic [7:0] TOP_CREDIT0   = 8'h01;
  localparam logic [7:0] TOP_CREDIT1   = 8'h02;
  localparam logic [7:0] TOP_RSP_COUNT = 8'h03;

  localparam logic [31:0] FLUSH_ERR  = 32'h1;
  localparam logic [31:0] COMMIT_ERR = 32'h2;
  localparam logic [31:0] BAD_DESC   = 32'h4;
  localparam logic [31:0] UNEXPECTED = 32'h1;

  function automatic logic [15:0] slice_address(int slice, logic [7:0] register);
    return {4'h0, 4'(slice), register};
  endfunction

  function automatic logic [15:0] top_address(logic [7:0] register);
    return {4'h0, 4'h8, register};
  endfunction

  // DESCRIPTORS
  // Reserved bits carry noise so that the unit is seen to ignore them.
  function automatic logic [127:0] store_descriptor(logic [15:0] stream, logic [4:0] target, logic [63:0] record,
                                                    logic [40:0] noise);
    return {OP_STORE, stream, noise, target, record};
  endfunction

  function automatic logic [127:0] barrier_descriptor(logic [15:0] stream, logic [68:0] noise);
    return {OP_BARRIER, stream, noise[40:0], noise[68:64], noise[63:0]};
  endfunction

  function automatic logic [1:0] opcode_of(logic [127:0] descriptor);
    return descriptor[127:126];
  endfunction

  function automatic logic [15:0] stream_of(logic [127:0] descriptor);
    return descriptor[125:110];
  endfunction

  function automatic logic [4:0] target_of(logic [127:0] descriptor);
    return descriptor[68:64];
  endfunction

  // Stores are told apart by a serial number in the record's low half.
  function automatic logic [63:0] make_record(int serial, logic [15:0] stream, logic [15:0] noise);
    return {noise, stream, 32'(serial)};
  endfunction

  // STREAM TO SLICE
  // The queue engine's hash folds the stream number three bits at a time, so that
  // streams equal in bits [5:0] share a slice only when their upper folds agree.
  function automatic int slice_of_stream(logic [15:0] stream);
    logic [2:0] fold;
    fold = stream[2:0] ^ stream[5:3] ^ stream[8:6] ^ stream[11:9] ^ stream[14:12] ^ {2'b00, stream[15]};
    return int'(fold);
  endfunction

  // A stream of the given slice and table entry, picked by the variant in bits [15:9].
  function automatic logic [15:0] stream_for(int slice, int entry, int variant);
    logic [15:0] stream;
    logic [2:0]  fold;
    stream        = 16'(variant) << 9;
    stream[5:0]   = 6'(entry);
    fold          = stream[2:0] ^ stream[5:3] ^ stream[11:9] ^ stream[14:12] ^ {2'b00, stream[15]};
    stream[8:6]   = fold ^ 3'(slice);
    return stream;
  endfunction

  // FABRIC
  function automatic logic [63:0] response_word(logic [1:0] kind, logic [4:0] target, logic [1:0] status,
                                                logic [54:0] noise);
    return {kind, target, status, noise};
  endfunction

endpackage
