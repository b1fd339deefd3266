// Ashford-KVF shared widths, field positions and codes
package kvf_pkg;

  // Block sizes
  localparam int NUM_BANKS   = 8;
  localparam int NUM_CLIENTS = 3;
  localparam int NUM_QUEUES  = 32;
  localparam int WINDOW      = 8;
  localparam int NUM_SLOTS   = NUM_QUEUES * WINDOW;

  // Client numbers, in the order used when clients share a queue
  localparam logic [1:0] CLIENT_GATHER    = 2'd0;
  localparam logic [1:0] CLIENT_PLACEMENT = 2'd1;
  localparam logic [1:0] CLIENT_ATOMIC    = 2'd2;

  // Key: index[23:0] in key[31:8], variant in key[7:0]
  // Index bits [2:0] pick the bank, [10:3] the context set, [17:11] the context tag
  localparam int KEY_W      = 32;
  localparam int VARIANT_W  = 8;
  localparam int INDEX_W    = 24;
  localparam int KEYID_W    = 15;  // index[17:3], the key's number inside its bank
  localparam int CTX_TAG_W  = 7;   // index[17:11]
  localparam int SET_W      = 8;   // index[10:3]

  // Key as carried to a bank: {index[23:3], variant}
  localparam int BANK_KEY_W = 29;
  // Key as kept in a bank after the index check: {index[17:3], variant}
  localparam int SHORT_KEY_W = KEYID_W + VARIANT_W;

  // Lookup fields
  localparam int VA_W     = 64;
  localparam int LEN_W    = 32;
  localparam int ACCESS_W = 3;
  localparam int QUEUE_W  = 5;
  localparam int SEQ_W    = 3;
  localparam int SLOT_W   = QUEUE_W + SEQ_W;  // slot reference {queue, seq}
  localparam int TAG_W    = 8;                // client's own tag, kept at the top
  localparam int PA_W     = 48;
  localparam int FAULT_W  = 4;
  localparam int PD_W     = 12;
  localparam int PAGE_W   = 52;               // VA[63:12]
  localparam int FRAME_W  = 36;               // PA[47:12]
  localparam int RPAGE_W  = 21;               // VA[32:12] - base[32:12]

  // Miss and fill tag: {bank[2:0], merge register[4:0]}
  localparam int MREG_W   = 5;
  localparam int MISS_TAG_W = 8;

  // Access types
  localparam logic [2:0] ACCESS_LOCAL_READ   = 3'd0;
  localparam logic [2:0] ACCESS_LOCAL_WRITE  = 3'd1;
  localparam logic [2:0] ACCESS_REMOTE_READ  = 3'd2;
  localparam logic [2:0] ACCESS_REMOTE_WRITE = 3'd3;
  localparam logic [2:0] ACCESS_REMOTE_ATOMIC = 3'd4;

  // Rights bits in the key context (local read is always allowed)
  localparam int RIGHT_LOCAL_WRITE   = 0;
  localparam int RIGHT_REMOTE_READ   = 1;
  localparam int RIGHT_REMOTE_WRITE  = 2;
  localparam int RIGHT_REMOTE_ATOMIC = 3;

  // Fault codes; when several apply, the lowest code is returned
  localparam logic [3:0] FAULT_NONE        = 4'd0;
  localparam logic [3:0] FAULT_KEY_INVALID = 4'd1;
  localparam logic [3:0] FAULT_VARIANT     = 4'd2;
  localparam logic [3:0] FAULT_DOMAIN      = 4'd3;
  localparam logic [3:0] FAULT_ACCESS      = 4'd4;
  localparam logic [3:0] FAULT_BOUNDS      = 4'd5;
  localparam logic [3:0] FAULT_CROSSING    = 4'd6;
  localparam logic [3:0] FAULT_REGION      = 4'd7;
  localparam logic [3:0] FAULT_PAGE_ABSENT = 4'd8;
  localparam logic [3:0] FAULT_HOST_ERROR  = 4'd9;

  // Fill status from the fetch engine
  localparam logic [1:0] FILL_OK          = 2'd0;
  localparam logic [1:0] FILL_KEY_INVALID = 2'd1;
  localparam logic [1:0] FILL_PAGE_ABSENT = 2'd2;
  localparam logic [1:0] FILL_HOST_ERROR  = 2'd3;

  // Key context entry, 128 bits
  localparam int CTX_W          = 128;
  localparam int CTX_BASE_LSB   = 0;    // base VA [63:0]
  localparam int CTX_LENGTH_LSB = 64;   // length [95:64]
  localparam int CTX_PD_LSB     = 96;   // protection domain [107:96]
  localparam int CTX_RIGHTS_LSB = 108;  // rights [111:108]
  localparam int CTX_VARIANT_LSB = 112; // variant [119:112]
  localparam int CTX_TAG_LSB    = 120;  // tag, index[17:11], [126:120]
  localparam int CTX_VALID_BIT  = 127;

  // Translation entry, 64 bits
  localparam int XLT_W          = 64;
  localparam int XLT_FRAME_LSB  = 0;    // frame [35:0]
  localparam int XLT_RPAGE_LSB  = 36;   // region page [19:8] in [47:36]
  localparam int XLT_KEYID_LSB  = 48;   // key id, index[17:3], in [62:48]
  localparam int XLT_VALID_BIT  = 63;

  // AHB-Lite register offsets (byte addresses)
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_DEREG       = 12'h008;
  localparam logic [11:0] REG_OK_COUNT    = 12'h010;
  localparam logic [11:0] REG_FAULT_COUNT = 12'h014;
  localparam logic [11:0] REG_MISS_COUNT  = 12'h018;
  localparam logic [11:0] REG_FILL_COUNT  = 12'h01C;
  localparam logic [11:0] REG_PD_BASE     = 12'h100;  // 32 words, one a queue
  localparam logic [31:0] KVF_ID_VALUE    = 32'h4B56_4601;

endpackage
