// Test case reader

#include "tb_case.h"

#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <set>
#include <sstream>

namespace {

bool read_plane(const std::string& path, int rows, int columns, int digits, Plane& plane, std::string& error) {
    std::ifstream in(path);
    if (!in) {
        error = "cannot open " + path;
        return false;
    }
    plane.assign(size_t(rows) * columns, 0);
    std::string line;
    int row = 0;
    while (std::getline(in, line)) {
        if (line.empty() || line[0] == '#' || line[0] == '/')
            continue;
        if (row >= rows) {
            error = path + ": more than " + std::to_string(rows) + " rows";
            return false;
        }
        std::istringstream tokens(line);
        std::string token;
        int column = 0;
        while (tokens >> token) {
            if (column >= columns) {
                error = path + ": row " + std::to_string(row) + " has more than " + std::to_string(columns) +
                        " values";
                return false;
            }
            if (int(token.size()) != digits) {
                error = path + ": row " + std::to_string(row) + " value '" + token + "' is not " +
                        std::to_string(digits) + " hex digits";
                return false;
            }
            char* end = nullptr;
            unsigned long value = std::strtoul(token.c_str(), &end, 16);
            if (*end != '\0') {
                error = path + ": row " + std::to_string(row) + " value '" + token + "' is not hexadecimal";
                return false;
            }
            plane[size_t(row) * columns + column] = uint16_t(value);
            ++column;
        }
        if (column != columns) {
            error = path + ": row " + std::to_string(row) + " has " + std::to_string(column) + " values, not " +
                    std::to_string(columns);
            return false;
        }
        ++row;
    }
    if (row != rows) {
        error = path + ": " + std::to_string(row) + " rows, not " + std::to_string(rows);
        return false;
    }
    return true;
}

bool read_stats(const std::string& path, std::vector<uint32_t>& entries, std::string& error) {
    std::ifstream in(path);
    if (!in) {
        error = "cannot open " + path;
        return false;
    }
    const size_t defined = 74;
    std::string token;
    while (in >> token) {
        char* end = nullptr;
        unsigned long value = std::strtoul(token.c_str(), &end, 16);
        if (token.size() != 8 || *end != '\0') {
            error = path + ": value '" + token + "' is not 8 hex digits";
            return false;
        }
        entries.push_back(uint32_t(value));
    }
    if (entries.size() != defined) {
        error = path + ": " + std::to_string(entries.size()) + " entries, not " + std::to_string(defined);
        return false;
    }
    return true;
}

bool read_tables(const std::string& path, std::vector<TableWrite>& tables, std::string& error) {
    std::ifstream in(path);
    if (!in) {
        error = "cannot open " + path;
        return false;
    }
    std::string line;
    int number = 0;
    while (std::getline(in, line)) {
        ++number;
        if (line.empty() || line[0] == '#' || line[0] == '/')
            continue;
        std::istringstream tokens(line);
        std::string camera, table, index, value, extra;
        if (!(tokens >> camera >> table >> index >> value) || (tokens >> extra)) {
            error = path + ":" + std::to_string(number) + ": expected 'camera table index value'";
            return false;
        }
        TableWrite write;
        write.camera = int(std::stoul(camera, nullptr, 16));
        write.table = int(std::stoul(table, nullptr, 16));
        write.index = int(std::stoul(index, nullptr, 16));
        write.value = std::stoull(value, nullptr, 16);
        if (write.camera >= CAMERAS || write.table > 15 || write.index > 4095 || write.value >> 36) {
            error = path + ":" + std::to_string(number) + ": value out of range";
            return false;
        }
        tables.push_back(write);
    }
    return true;
}

}  // namespace

bool Case::dropped(int camera_index, int frame, int row, int exposure) const {
    for (const Event& event : events)
        if (event.kind == EventKind::DropRow && event.camera == camera_index && event.frame == frame &&
            event.row == row && (event.exposure < 0 || event.exposure == exposure))
            return true;
    return false;
}

// Rows of the case that the sensor leaves out or sends broken, each counted once whichever exposure
// it misses
int Case::dropped_rows(int camera_index) const {
    std::set<std::pair<int, int>> rows;
    for (const Event& event : events)
        if (event.camera == camera_index && event.frame < frames)
            rows.insert({event.frame, event.row});
    return int(rows.size());
}

std::vector<const Event*> Case::altered_rows(int camera_index) const {
    std::vector<const Event*> out;
    for (const Event& event : events)
        if (event.kind != EventKind::DropRow && event.camera == camera_index)
            out.push_back(&event);
    return out;
}

bool load_case(const std::string& plan_path, Case& result, std::string& error) {
    std::ifstream in(plan_path);
    if (!in) {
        error = "cannot open " + plan_path;
        return false;
    }

    // Parse the plan
    struct FileEntry {
        std::string kind;
        int camera, frame;
        std::string path;
    };
    std::vector<FileEntry> files;
    std::string tables_file;
    std::string line;
    int number = 0;
    while (std::getline(in, line)) {
        ++number;
        if (line.empty() || line[0] == '#')
            continue;
        std::istringstream tokens(line);
        std::string key;
        tokens >> key;
        bool ok = true;
        if (key == "case") {
            ok = bool(tokens >> result.name);
        } else if (key == "folder") {
            ok = bool(tokens >> result.folder);
        } else if (key == "geometry") {
            Geometry& g = result.geometry;
            ok = bool(tokens >> g.h_active >> g.v_active >> g.h_total >> g.v_total);
        } else if (key == "frames") {
            ok = bool(tokens >> result.frames);
        } else if (key == "osc_ppm") {
            ok = bool(tokens >> result.osc_ppm);
        } else if (key == "jitter_ps") {
            ok = bool(tokens >> result.jitter_ps);
        } else if (key == "seed") {
            ok = bool(tokens >> result.seed);
        } else if (key == "sensor_start") {
            std::string start;
            ok = bool(tokens >> start) && (start == "power_on" || start == "first_fsync" || start == "standby");
            for (CameraSetup& setup : result.camera) {
                setup.start_at_fsync = start != "power_on";
                setup.clock_at_fsync = start == "standby";
            }
        } else if (key == "stream_on") {
            std::string when;
            ok = bool(tokens >> when) && (when == "start" || when == "trained");
            result.stream_at_start = when == "start";
        } else if (key == "restart_timing") {
            int flag = -1;
            ok = bool(tokens >> flag) && (flag == 0 || flag == 1);
            result.restart_timing = flag == 1;
        } else if (key == "underrun_expected") {
            ok = bool(tokens >> result.underrun_expected) && result.underrun_expected >= 0 &&
                 result.underrun_expected < (1 << CAMERAS);
        } else if (key == "frame_change") {
            ok = bool(tokens >> result.v_total_after >> result.fsync_line_before >> result.fsync_line_after >>
                      result.frame_change_frame) && result.v_total_after > 0;
        } else if (key == "spi_khz") {
            ok = bool(tokens >> result.spi_khz);
        } else if (key == "camera") {
            int index = -1;
            ok = bool(tokens >> index) && index >= 0 && index < CAMERAS;
            if (ok) {
                CameraSetup& setup = result.camera[index];
                ok = bool(tokens >> setup.ppm >> setup.clock_skew_ps >> setup.lane_skew_ps[0] >>
                          setup.lane_skew_ps[1] >> setup.lane_skew_ps[2] >> setup.fsync_latency_cycles >>
                          setup.fsync_latency_lines);
            }
        } else if (key == "write" || key == "enable") {
            RegisterWrite write;
            std::string address, data, mask;
            ok = bool(tokens >> address >> data >> mask >> write.name);
            if (ok) {
                write.address = uint32_t(std::stoul(address, nullptr, 16));
                write.data = uint32_t(std::stoul(data, nullptr, 16));
                write.readback_mask = uint32_t(std::stoul(mask, nullptr, 16));
                (key == "write" ? result.writes : result.enables).push_back(write);
            }
        } else if (key == "tables") {
            ok = bool(tokens >> tables_file);
        } else if (key == "event") {
            std::string kind, exposure;
            Event event;
            ok = bool(tokens >> kind >> event.camera >> event.frame >> event.row >> exposure);
            event.exposure = exposure == "lpd" ? 0 : exposure == "spd" ? 1 : exposure == "both" ? -1 : -2;
            ok = ok && event.exposure != -2 && event.camera >= 0 && event.camera < CAMERAS;

            // Take the changed word or the pixel word count of a broken row, which names one exposure
            if (ok && kind == "bad_word") {
                std::string value;
                event.kind = EventKind::BadWord;
                ok = bool(tokens >> event.lane >> event.word >> value) && event.exposure >= 0 && event.lane >= 0 &&
                     event.lane < LANES && event.word >= 0;
                if (ok)
                    event.value = uint16_t(std::stoul(value, nullptr, 16) & 0xFFF);
            } else if (ok && kind == "row_length") {
                event.kind = EventKind::RowLength;
                ok = bool(tokens >> event.pixel_words) && event.exposure >= 0 && event.pixel_words != 0;
            } else {
                ok = ok && kind == "drop_row";
            }
            if (ok)
                result.events.push_back(event);
        } else if (key == "stats_write") {
            StatsWrite write;
            std::string address, data;
            ok = bool(tokens >> write.after_frame >> address >> data >> write.name);
            if (ok) {
                write.address = uint32_t(std::stoul(address, nullptr, 16));
                write.data = uint32_t(std::stoul(data, nullptr, 16));
                result.stats_writes.push_back(write);
            }
        } else if (key == "field") {
            // Register fields are read by the harness itself
        } else if (key == "lpd" || key == "spd" || key == "out" || key == "stats") {
            FileEntry entry;
            entry.kind = key;
            ok = bool(tokens >> entry.camera >> entry.frame >> entry.path) && entry.camera >= 0 &&
                 entry.camera < CAMERAS;
            if (ok)
                files.push_back(entry);
        } else {
            ok = false;
        }
        if (!ok) {
            error = plan_path + ":" + std::to_string(number) + ": cannot parse '" + line + "'";
            return false;
        }
    }

    // Check the geometry
    const Geometry& g = result.geometry;
    if (g.h_active <= 0 || g.v_active <= 0 || g.h_total <= 0 || g.v_total <= g.v_active + 3 || result.frames <= 0) {
        error = plan_path + ": geometry or frame count missing or not usable";
        return false;
    }

    // Load every frame
    for (int camera = 0; camera < CAMERAS; ++camera) {
        result.lpd[camera].resize(result.frames);
        result.spd[camera].resize(result.frames);
        result.expected[camera].resize(result.frames);
    }
    std::vector<int> seen(size_t(CAMERAS) * result.frames * 3, 0);
    std::vector<int> stats_seen(size_t(CAMERAS) * result.frames, 0);
    for (const FileEntry& entry : files) {
        if (entry.kind == "stats") {
            if (entry.frame < 0 || entry.frame >= result.frames) {
                error = plan_path + ": statistics of frame " + std::to_string(entry.frame) + " out of range";
                return false;
            }
            std::vector<std::vector<uint32_t>>& frames = result.stats[entry.camera];
            frames.resize(size_t(result.frames));
            stats_seen[size_t(entry.camera) * result.frames + entry.frame]++;
            if (!read_stats(result.folder + "/" + entry.path, frames[size_t(entry.frame)], error))
                return false;
            continue;
        }
        if (entry.frame < 0 || entry.frame >= result.frames) {
            error = plan_path + ": frame " + std::to_string(entry.frame) + " out of range";
            return false;
        }
        std::string path = result.folder + "/" + entry.path;
        int slot = entry.kind == "lpd" ? 0 : entry.kind == "spd" ? 1 : 2;
        seen[(size_t(entry.camera) * result.frames + entry.frame) * 3 + slot]++;
        bool ok;
        if (slot == 0)
            ok = read_plane(path, g.v_active, g.h_active, 3, result.lpd[entry.camera][entry.frame], error);
        else if (slot == 1)
            ok = read_plane(path, g.v_active, g.h_active, 3, result.spd[entry.camera][entry.frame], error);
        else
            ok = read_plane(path, g.v_active, result.row_words(), 4, result.expected[entry.camera][entry.frame],
                            error);
        if (!ok)
            return false;
    }
    for (size_t i = 0; i < seen.size(); ++i)
        if (seen[i] != 1) {
            error = plan_path + ": camera " + std::to_string(i / 3 / result.frames) + " frame " +
                    std::to_string(i / 3 % result.frames) + " has " + std::to_string(seen[i]) + " " +
                    (i % 3 == 0 ? "LPD" : i % 3 == 1 ? "SPD" : "expected output") + " files";
            return false;
        }

    // Statistics are expected of every camera and frame, or of none
    int stats_files = 0;
    for (int count : stats_seen)
        stats_files += count;
    for (size_t i = 0; i < stats_seen.size() && stats_files; ++i)
        if (stats_seen[i] != 1) {
            error = plan_path + ": camera " + std::to_string(i / result.frames) + " frame " +
                    std::to_string(i % result.frames) + " has " + std::to_string(stats_seen[i]) + " statistics files";
            return false;
        }

    // Check the sensor code range, which keeps syncs out of the data
    for (int camera = 0; camera < CAMERAS; ++camera)
        for (int frame = 0; frame < result.frames; ++frame)
            for (const Plane* plane : {&result.lpd[camera][frame], &result.spd[camera][frame]})
                for (uint16_t code : *plane)
                    if (code < 0x001 || code > 0xFFE) {
                        error = "camera " + std::to_string(camera) + " frame " + std::to_string(frame) +
                                " holds a code outside 0x001 to 0xFFE";
                        return false;
                    }

    if (!tables_file.empty() && tables_file != "-")
        return read_tables(result.folder + "/" + tables_file, result.tables, error);
    return true;
}
