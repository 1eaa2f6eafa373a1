// Shared widths and field positions of the point and bucket records.
package fps_pkg;

  // POINT RECORD
  localparam int COORD_W = 16;
  localparam int INDEX_W = 20;
  localparam int DIST_W = 36;
  localparam int REC_W = 104;     // stored part of the 128-bit record
  localparam int REF_W = 48;      // x, y and z of a reference point
  localparam int X_LSB = 0;
  localparam int Y_LSB = 16;
  localparam int Z_LSB = 32;
  localparam int INDEX_LSB = 48;
  localparam int DIST_LSB = 68;

  // ARRAY
  localparam int LANES = 4;
  localparam int ROWS = 256;
  localparam int CHUNK = 1024;
  localparam int COUNT_W = 21;
  localparam int BUCKET_W = 8;
  localparam int SUM_W = 36;
  localparam int MAX_R = 3;

  // BEATS
  localparam int BEAT_W = LANES * REC_W;

endpackage
