// =============================================================================
// traffic.hpp    Reference and stress traffic generator
// =============================================================================

#pragma once

#include "hubmodel/random.hpp"

#include <array>
#include <cstdint>
#include <string>
#include <vector>

namespace hubmodel {

constexpr unsigned kPlanes   = 4;
constexpr unsigned kRegions  = 4;
constexpr unsigned kLinks    = 16;
constexpr unsigned kColumns  = 1024;
constexpr unsigned kRows     = 512;

// Plane address: column (10 bits) above row (9 bits), so the region is the
// top two bits and the region address the low 17.
constexpr uint32_t plane_address(unsigned column, unsigned row) { return (column << 9) | row; }
constexpr unsigned column_of(uint32_t address) { return address >> 9; }
constexpr unsigned row_of(uint32_t address) { return address & 511; }
constexpr unsigned region_of(uint32_t plane_addr) { return plane_addr >> 17; }
constexpr uint32_t region_address(uint32_t plane_addr) { return plane_addr & 0x1FFFF; }
constexpr uint32_t to_plane_address(unsigned region, uint32_t region_addr) { return (region << 17) | region_addr; }
constexpr unsigned link_of(unsigned plane, unsigned region) { return plane * 4 + region; }

enum class Profile { reference, high_multiplicity, dense, one_hit };

const char* profile_name(Profile profile);
bool parse_profile(const std::string& text, Profile& profile);

struct TrafficConfig {
    Profile profile = Profile::reference;
    double mu = 0.0;
    uint64_t seed = 1;
    double noise_probability = 2e-7;
    unsigned burst_period = 0;        // 0 takes 20 (high multiplicity) or 16 (dense)
    unsigned calibration_period = 0;  // 0 for none
};

// Links that carry the one-hit pattern, the others stay silent
constexpr unsigned kOneHitLinks = 14;

using PlaneHits = std::array<std::vector<uint32_t>, kPlanes>;

struct Crossing {
    uint64_t number = 0;
    bool calibration = false;
    unsigned tracks = 0;
    PlaneHits planes;  // sorted, unique plane addresses
};

class TrafficGenerator {
public:
    explicit TrafficGenerator(const TrafficConfig& config);

    Crossing next();
    const TrafficConfig& config() const { return config_; }
    void set_mu(double mu) { config_.mu = mu; }

private:
    void add_track(Crossing& crossing, bool block);
    void grow_cluster(std::vector<uint32_t>& plane, unsigned column, unsigned row, unsigned size);
    static void add_block(std::vector<uint32_t>& plane, int column, int row);
    unsigned cluster_size();

    TrafficConfig config_;
    Rng rng_;
    uint64_t crossing_ = 0;
    uint64_t track_count_ = 0;
};

// Region hits of a plane, as region addresses in tree order
std::vector<uint32_t> region_hits(const std::vector<uint32_t>& plane, unsigned region);

}  // namespace hubmodel
