// Maizet-PRACH shared types
package maizet_pkg;

  localparam int TONES = 139;
  localparam int SUBBANDS = 24;
  localparam int LAST_TONE = 138;

  // tone as it crosses from the front end
  typedef struct packed {
    logic         empty;
    logic         occasion;
    logic [3:0]   symbol;
    logic [7:0]   index;
    logic [127:0] data;
  } tone_t;

  // configuration captured per slot
  typedef struct packed {
    logic [3:0]  repetitions;
    logic [2:0]  roots_m1;
    logic [3:0]  load_shift;
    logic [3:0]  whiten_gain;
    logic [15:0] threshold;
    logic [8:0]  window_width;
    logic [6:0]  window_count;
  } slot_config_t;

  localparam slot_config_t CONFIG_DEFAULT = '{
    repetitions: 4'd1,
    roots_m1: 3'd0,
    load_shift: 4'd4,
    whiten_gain: 4'd8,
    threshold: 16'h0400,
    window_width: 9'd4,
    window_count: 7'd64
  };

  // extractor to covariance accumulator
  typedef struct packed {
    logic         close;
    logic         close_error;
    logic [3:0]   load_shift;
    logic         empty;
    logic         occasion;
    logic [3:0]   symbol;
    logic [7:0]   index;
    logic [127:0] data;
  } cov_item_t;

  // closed slot, extractor to correlator
  typedef struct packed {
    logic         bank;
    logic         error;
    logic [1:0]   empty;
    logic [5:0]   slot_sequence;
    logic [1:0]   refresh_need;
    slot_config_t slot_config;
  } slot_desc_t;

  // job or end of slot, correlator to detector
  typedef struct packed {
    logic         end_of_slot;
    logic [5:0]   slot_sequence;
    logic         error;
    logic [1:0]   empty;
    logic [3:0]   repetitions;
    logic         occasion;
    logic [2:0]   root;
    logic         buffer;
    logic [15:0]  threshold;
    logic [8:0]   window_width;
    logic [6:0]   window_count;
  } job_t;

endpackage
