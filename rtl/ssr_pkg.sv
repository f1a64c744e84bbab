package ssr_pkg;

  // host commands
  localparam logic [2:0] HOST_RECORD   = 3'd1;
  localparam logic [2:0] HOST_PLAYBACK = 3'd2;
  localparam logic [2:0] HOST_SCRUB    = 3'd3;
  localparam logic [2:0] HOST_ERASE    = 3'd4;
  localparam logic [2:0] HOST_FORMAT   = 3'd5;

  // command result codes
  localparam logic [3:0] RESULT_OK          = 4'd0;
  localparam logic [3:0] RESULT_UNFORMATTED = 4'd1;
  localparam logic [3:0] RESULT_TABLE_ERROR = 4'd2;
  localparam logic [3:0] RESULT_PROGRAM_FAIL = 4'd3;
  localparam logic [3:0] RESULT_NO_FREE     = 4'd4;
  localparam logic [3:0] RESULT_TIMEOUT     = 4'd5;
  localparam logic [3:0] RESULT_UNCORRECTABLE = 4'd6;
  localparam logic [3:0] RESULT_NOT_MAPPED  = 4'd7;
  localparam logic [3:0] RESULT_BAD_ARGUMENT = 4'd8;
  localparam logic [3:0] RESULT_ABORTED     = 4'd9;

  // table requests
  localparam logic [1:0] TABLE_READ   = 2'd0;
  localparam logic [1:0] TABLE_WRITE  = 2'd1;
  localparam logic [1:0] TABLE_REBASE = 2'd2;
  localparam logic [1:0] TABLE_FORMAT = 2'd3;

  localparam logic TABLE_MAP   = 1'b0;
  localparam logic TABLE_STATE = 1'b1;

  // block states
  localparam logic [1:0] BLOCK_FREE = 2'd0;
  localparam logic [1:0] BLOCK_USED = 2'd1;
  localparam logic [1:0] BLOCK_BAD  = 2'd2;

  // table words: 57 data bits under (64,57) SEC-DED, bit 56 set by format
  localparam int WORD_SPARE_BIT = 56;

  // channel commands
  localparam logic [1:0] CHANNEL_READ    = 2'd0;
  localparam logic [1:0] CHANNEL_PROGRAM = 2'd1;
  localparam logic [1:0] CHANNEL_ERASE   = 2'd2;

  // page layout on the flash
  localparam int SECTOR_DATA_BYTES   = 512;
  localparam int SECTOR_PARITY_BYTES = 13;
  localparam int SECTOR_BYTES        = 525;
  localparam int SECTORS_PER_PAGE    = 8;
  localparam int PAGE_DATA_BYTES     = 4096;
  localparam int MARKER_COLUMN       = 4200;

  // state port of a controller copy
  localparam int STATE_WORDS = 8;

endpackage
