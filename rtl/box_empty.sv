// Empty test of a clipped bounding box: on either axis the minimum lies above
// the maximum, compared as signed 12-bit pixel coordinates.
module box_empty (
  input  logic [11:0] xmin,
  input  logic [11:0] ymin,
  input  logic [11:0] xmax,
  input  logic [11:0] ymax,
  output logic        empty
);

  assign empty = ($signed(xmin) > $signed(xmax)) | ($signed(ymin) > $signed(ymax));

endmodule
