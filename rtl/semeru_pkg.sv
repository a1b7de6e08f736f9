// Shared sizes and configuration records
package semeru_pkg;

  // Frame geometry
  localparam int FRAME_WORDS = 9720;
  localparam int ROW_WORDS = 1080;
  localparam int TOH_WORDS = 36;
  localparam int GROUPS = 12;
  localparam int SPE_BYTES = 783;
  localparam int SPE_COLUMNS = 87;

  // Event words within a frame
  localparam int NDF_WORD = 3240;
  localparam int DEC_WORD = 3264;
  localparam int INC_WORD = 3276;

  // Line buffer
  localparam int NOMINAL_DELAY = 512;
  localparam int IDLE_WORDS = 1024;

  // Phase word and tone widths
  localparam int PHASE_BITS = 23;
  localparam int TONE_BITS = 25;
  localparam int PROFILE_BITS = 24;
  localparam int WORD_INDEX_BITS = 12;

  // Frame actions
  typedef enum logic [1:0] {
    ACTION_NONE = 2'd0,
    ACTION_INC = 2'd1,
    ACTION_DEC = 2'd2,
    ACTION_NDF = 2'd3
  } action_t;

  // Pointer group
  typedef struct packed {
    logic [9:0] value;
    logic [2:0] mode;
    logic decrement;
    logic alternate;
    logic [15:0] period;
    logic [15:0] burst_on;
    logic [15:0] burst_off;
    logic [15:0] extra;
    logic [9:0] ndf_value;
    logic ndf_request;
  } pointer_cfg_t;

  // One parity error group
  typedef struct packed {
    logic [7:0] mask;
    logic [15:0] interval;
    logic [15:0] limit;
  } parity_cfg_t;

  // Error groups
  typedef struct packed {
    parity_cfg_t b1;
    parity_cfg_t b2;
    parity_cfg_t b3;
    logic [31:0] bit_interval;
    logic [15:0] bit_limit;
  } error_cfg_t;

  // One tone
  typedef struct packed {
    logic [47:0] frequency;
    logic [23:0] amplitude;
    logic enable;
  } tone_cfg_t;

  // Profile group
  typedef struct packed {
    logic play;
    logic loop;
    logic pointer_steps;
    logic [8:0] first;
    logic [8:0] last;
    logic [15:0] hold_unit;
  } profile_cfg_t;

  // Schedule restarts at a commit
  typedef struct packed {
    logic pointer;
    logic b1;
    logic b2;
    logic b3;
    logic bit_errors;
    logic profile;
  } restart_t;

  // Counters read by the host
  typedef struct packed {
    logic [31:0] b1_errors;
    logic [31:0] b2_errors;
    logic [31:0] b3_errors;
    logic [31:0] bit_errors;
    logic [31:0] increments;
    logic [31:0] decrements;
    logic [31:0] ndf_events;
  } overlay_counts_t;

  // Line-word flags, marker bits 0 and 2 to 8
  typedef struct packed {
    logic bit_error;
    logic b3_error;
    logic b2_error;
    logic b1_error;
    logic ndf;
    logic decrement;
    logic increment;
    logic frame_start;
  } word_flags_t;

endpackage
