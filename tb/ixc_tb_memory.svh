// DRAM image
class ixc_tb_memory;

  // Error kinds of a line or a beat
  static const int ERROR_NONE = 0;
  static const int ERROR_SLVERR = 1;
  static const int ERROR_DECERR = 2;
  static const int ERROR_NO_LAST = 3;

  bit [511:0] lines[bit [25:0]];
  bit [511:0] old_lines[bit [25:0]];
  int error_kind[bit [25:0]];
  bit [25:0] cursor;

  function new();
    cursor = 26'h004_0000;
  endfunction

  // Allocate a line, leaving small random gaps
  function bit [25:0] allocate();
    cursor += 26'(1 + $urandom_range(0, 3));
    return cursor;
  endfunction

  function void move_cursor(bit [25:0] line);
    cursor = line;
  endfunction

  function void write(bit [25:0] line, bit [511:0] data);
    lines[line] = data;
  endfunction

  // Change a line and keep its first content for walks that may still see it
  function void change(bit [25:0] line, bit [511:0] data);
    if (!old_lines.exists(line) && lines.exists(line))
      old_lines[line] = lines[line];
    lines[line] = data;
  endfunction

  function void forget_old();
    old_lines.delete();
  endfunction

  function bit changed();
    return old_lines.size() != 0;
  endfunction

  function bit mapped(bit [25:0] line);
    return lines.exists(line);
  endfunction

  function bit [511:0] read(bit [25:0] line, bit old_view);
    if (old_view && old_lines.exists(line))
      return old_lines[line];
    if (lines.exists(line))
      return lines[line];
    return '0;
  endfunction

  function void set_error(bit [25:0] line, int kind);
    if (kind == ERROR_NONE)
      error_kind.delete(line);
    else
      error_kind[line] = kind;
  endfunction

  function int line_error(bit [25:0] line);
    if (error_kind.exists(line))
      return error_kind[line];
    return ERROR_NONE;
  endfunction

endclass
